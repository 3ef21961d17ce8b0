ECO routing on the top
======================

The top's ECO stage now routes the nets that it changes with the ECO router,
which routes those nets alone and holds every other wire exactly as it is
(see "Routing an ECO without sweeping the slice" in Slice sign-off). Because no global route is tracked in the stage, the resizer
builds its buffer trees from placement, and the stage may buffer and size
on the routed top. The in-place route had to keep the top to swaps, since
the resizer could not build its trees from the global router once its
tracking had started (RSZ-0074 in ``top-eco-4``).

Use
---

The rule ``$(TOP_ECO)/6_1_fill.odb`` runs three steps when
``TOP_ECO_ROUTER=scratch``, which is the default for the top:

#. ``flow/common/eco.tcl`` with ``ECO_ROUTER=scratch`` swaps threshold
   voltages, repairs setup, slew, capacitance and hold over the routed SPEF
   and placement estimates of the changed nets, legalizes the new and
   resized cells around the locked rest, drops the wires of the touched nets
   and writes ``5_4_eco.odb``.
#. ``flow/eco_route/eco_route.sh`` routes every signal net without a wire
   into ``5_5_eco_route.odb``. It reads the LEFs in ``ECO_LEFS`` (tech LEF
   first), routes the top on M2 to M7 with clocks from M6, and uses
   ``ECO_THREADS`` threads (``TOP_CORES``).
#. ``flow/common/eco.tcl`` with ``ECO_ROUTED`` set checks antennas and that
   every net is routed, refills the rows, writes ``6_1_fill.odb``, extracts
   it and reports it at each corner.

To repair a copy of a routed top, give a folder of ``6_final`` files and a
variant of your own::

    make build/top/results/asap7/pwt_top/ecotest/6_1_fill.odb TOP_ECO_VARIANT=ecotest \
      TOP_ECO_SOURCE=build/ecotest_top/src TOP_PHYS_VIEWS=build/slice/views_snap18 TOP_CORES=4

``TOP_ECO_ROUTER=detailed`` brings back the swap-only stage. The slice's
rule takes the same three steps with ``SLICE_ECO_ROUTER=scratch`` and keeps
the in-place route by default, since the scratch route has not yet been run
on a slice ECO. Note that the result is read back from DEF with the LEFs of
``ECO_LEFS``, so it takes the slice abstract of ``TOP_PHYS_VIEWS`` into the
database.

Test on top-route-8
-------------------

Run ``eco-route-2`` repaired a copy of ``top-route-8``'s final database,
timed with the slice views ``views_snap18``, at four threads. The stage
added 151 cells and resized 20, and 139 cells kept their new threshold
voltage:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Hold buffers (``BUFx2_ASAP7_75t_L``)
     - 147
   * - Slew and capacitance buffers (``BUFx16f``, ``BUFx10``, ``BUFx6f``)
     - 4
   * - Cells resized
     - 20
   * - Cells swapped to another threshold voltage
     - 139
   * - Nets routed (changed)
     - 316
   * - Held nets routed again (in the way)
     - 38

The first pass of the router stopped after three iterations with 47 faults,
each between a new wire and a held wire over a new cell's pin. The 38 held
nets named in them, two clock leaf nets of ``clk_tap_south0`` among them,
joined the second pass, which converged::

    Number of violations = 1494. 209. 105. 47.
    Number of violations = 1820. 167. 64. 18. 4. 4. 0.
    eco route: 0 nets with two or more pins have no wire
    [INFO ANT-0002] Found 0 net violations.

Every one of the 33,156 other nets kept its wiring exactly, compared as
decoded database wires against the source database and against the
stage's input, and as DEF text::

    wires: ... 33156 held nets with wires, 33156 identical, 0 differ, 0 lost their wire, 0 unexpected new wires
    eco def: 33290 nets identical, 354 skipped nets differ (354 skipped), 0 differences

The stage's own report, with the source SPEF at the start and the extracted
result at the end:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After swaps
     - Repaired (estimated)
     - Routed (extracted)
   * - Setup WNS at SS
     - -217.6 ps (15 endpoints)
     - -135.6 ps (2)
     - +10.4 ps
     - +13.9 ps
   * - Hold WNS at SS
     - -6.8 ps (3 endpoints)
     - -6.8 ps (3)
     - +30.1 ps
     - +25.8 ps
   * - Setup WNS at FF
     - +104.9 ps
     - +122.7 ps
     - +196.8 ps
     - +197.1 ps
   * - Hold WNS at FF
     - +17.5 ps
     - +17.5 ps
     - +30.1 ps
     - +19.3 ps
   * - Slew pins over the limit
     - 63
     - 60
     - 41
     - 46
   * - Capacitance pins over the limit
     - 10
     - 10
     - 0
     - 0

Of the 46 slew pins in the stage's report, 41 are the loads of
``net10232``, which a ``BUFx10_ASAP7_75t_L`` drives to about 100 pins
(356.6 ps at ``_21804_/A`` against 320 ps at FF). ``repair_design`` leaves
that net alone on its placement estimate. Sign-off reported the same 41 pins
at FF in ``signoff-top-4`` and reports some of them at every corner here.
The other five are drivers of the long nets into the slices, whose new wires
came out longer than estimated (worst ``place8708/Y``, 371.7 ps, against
590.6 ps at ``place8744/Y`` before).

Sign-off's slack and electrical checks, pointed at the result without
editing its configuration, agree on timing and capacitance and count the
slew pins per corner::

    signoff run signoff/pwt_top.toml --only slack,electrical \
      -D top_odb=build/ecotest_top/result/6_1_fill.odb -D slice_views=build/slice/views_snap18 \
      --out build/ecotest_top/signoff

.. list-table::
   :header-rows: 1

   * - Check (functional mode)
     - ``signoff-top-4`` (swaps only, older slice views)
     - ``eco-route-2``
   * - Setup at SS, TT, FF
     - -135.6, +37.7, +122.7 ps
     - +13.9, +151.6, +219.9 ps
   * - Hold at SS, TT, FF
     - -6.8, +11.1, +17.5 ps
     - +25.8, +28.3, +19.3 ps
   * - Capacitance pins over the limit
     - 10
     - 0
   * - Slew pins over at SS, TT, FF
     - 47, 31, 41
     - 33, 28, 41

The run fails only on slew, and on the pending rows for setup, hold and
capacitance, under which nothing fails any more.

The whole rule took 56 min: 4.1 min for the repair, 49.7 min for the route
(23.8 min for the first pass, 25.2 min for the second) and 2.4 min to
finish. The first iteration of each pass took about 8 min of that.

The database had been routed against an older slice abstract, whose
obstructions stopped about 0.5 um short of the slice's east edge. With
``views_snap18``'s abstract, 257 wire shapes of 111 held nets lie inside the
new obstruction along the east edges. The router reported no violation for
them, since it does not check fixed shapes against each other, and none of
the routed nets came near them. Had it reported one, the route would have
listed it as the held wiring's own and gone on. The top's GDS, not the
abstract, decides whether those wires clear the slice.

The default stage, run on the same copy without the scratch router, still
swaps the same 145 cells and leaves setup at -135.6 ps and hold at -6.8 ps.

Not checked
-----------

DRC and LVS of the result were not run, nor a scan or flat check of the
edited netlist. The hold buffers were placed to the flow's 30 ps margin on
133 endpoints, where three missed. The scratch route has not been run on
the slice.
