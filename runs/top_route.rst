Top routing
===========

Run ``top-route-1`` built the top with the flow of commit ``b5bbba1`` and the
rename hook of ``f8c20bb``, at four threads: ``make top-replace`` (15 min),
``make top-cts`` (6 min), ``make top-route`` (175 min) and ``make top-gds``
(9 min).

.. image:: top_route.png

The picture is of the closed top of the first whole make signoff run, ``top-eco-13`` (``runs/make_signoff.rst``).

The first placement had put about 2,900 cells in the channels between the
slices, so 710 nets routed round a slice and global routing missed setup by
368 ps. Soft blockages over the channels, which the specification calls
plain, left 6 such nets and cut global routing from 20 to 3 minutes. The top
was then placed again against the routed slice's views, whose obstructions
reach closer to the slice edges. Global routing had no overflow (14% of the
tracks), and detailed routing converged::

    Number of violations = 10888, 1481, 853, 52, 0

Only parts of sign-off were run. Routing, placement, grid and macros pass,
and the static drop fails::

    fail drop/VDD: 10.09 % (at most 2), 70.6 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 157.344)
    fail drop/VSS: 13.859 % (at most 2), 97 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 156.96)

Between x = 29 um and x = 48 um there is no M7 strap, so the register files
and the cells beside them are fed only through the thin M5 and M6 straps.
The slices' own pins drop under 2 mV. M7 straps over the west strip are the
fix, from the floorplan.

The flow's extracted timing at SS shows the clock arriving at every sink
between 402.3 ps and 513.3 ps, within the 595 ps insertion limit, but 111 ps
apart against 100 ps, because the routed trunk came out about 45 ps faster
than its estimate while the register branches did not. Setup misses by
41.2 ps at scan_out[17], whose chain ends 620 um from its north-edge port,
and by up to 14.5 ps at five snoop answer registers. Hold misses by 1.3 ps at
snp_address[7]. DRC, LVS, slack and the whole run were not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimated)
     - Routed (extracted)
   * - Sink arrivals at SS
     - 449.6 to 527.1 ps
     - 402.3 to 513.3 ps
   * - Skew (limit 100 ps)
     - 77.5 ps
     - 111.0 ps
   * - Setup and hold WNS at SS
     - -0.7 ps, +4.9 ps
     - -41.2 ps, -1.3 ps
   * - Static drop, VDD and VSS
     - not run
     - 10.09%, 13.86%

Sixth routing, beside the slice's
---------------------------------

The machine was replaced, so the top was built again (flow of ``44c5d26``
and before, six threads), this time beside the slice: synthesis and
placement against the placed slice's abstract while the slice built its
tree, and the tree and routing against views of the slice written over its
global route while the slice routed in detail.

``top-cts-5`` first tried the placed abstract, with the slice's latency given
by hand from the slice's tree stage (296 to 362 ps at SS over placement
estimates). That stand-in view has an ideal clock inside, so repair saw
hold misses that do not exist::

    report_clock: hold in the functional mode: wns -117.1 ps, tns -100583.9 ps
    [INFO RSZ-0032] Inserted 4540 hold buffers.

Its global route ran into overflow and the run was stopped. Over the slice's
global route, the same tree read 199 to 278 ps (``views-grt-1``), and the
routed slice later gave 175 to 265 ps, so the tree stage's estimate was
about 90 ps high. ``top-cts-6`` used the global-route views:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``top-cts-6``, estimated
     - ``top-route-6``, routed
   * - Insertion to the slice pins (ps)
     - 295.8 to 296.7
     - 232.2 to 234.5
   * - Insertion to the top's flops (ps)
     - 528.5 to 574.6
     - 499.2 to 553.4
   * - Insertion to every flop and macro (ps)
     - 494.8 to 574.6
     - 407.3 to 553.4
   * - Setup WNS (ps)
     - +19.0
     - -29.2
   * - Hold WNS (ps), SS and FF
     - +9.4, +19.3
     - -58.4, -0.1

Global routing had no overflow (673,460 um, 14.68% of the resources), and
detailed routing converged to no violation in 1 h 32 min at six threads::

    [INFO DRT-0199]   Number of violations = 12471.
    [INFO DRT-0199]   Number of violations = 1748.
    [INFO DRT-0199]   Number of violations = 1264.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The final report (``top-gds-6``, against the routed slice's own views)
shows the tree out of balance. The trunk to the slice pins came out 64 ps
faster than estimated, while the top's own registers gained only 24 ps, so
data from the slices reaches the top's capture registers too early::

    196.5  196.5   clock network delay (propagated)
    298.7  495.2 v u_slice0/xmit_data[149] (pwt_slice)
    548.9  548.9   clock network delay (propagated)
    -58.4   slack (VIOLATED)

The setup misses (-29.2 ps) run the other way, from top registers into the
slices, and gain from the same fix: four delay buffers (about 19 ps each at
SS) in front of each slice's clock pin. That is the top's ECO stage
(``make top-eco``, ``flow/top/eco_clock.tcl``). Its first two tries failed
before any repair: with the buffers made in the database while parasitics
were annotated, the third slice stopped the run with
``[ERROR EST-0104] inconsistent parasitics state`` (``top-eco-1``), and with
``insert_buffer`` instead the tool crashed in
``rsz::Resizer::insertBufferPostProcess`` (``top-eco-2``). With the buffers made before any parasitics are loaded (``top-eco-3``, two
threads), the stage ran through its repair::

    eco_clock: u_slice0/core_clk behind 4 delay buffers
    eco: round 1, start, slow hold: wns 15.1 ps, tns 0.0 ps, 0 failing
    eco: round 1, repaired, slow hold: wns 30.1 ps, tns 0.0 ps, 0 failing
    eco: round 1, repaired, fast hold: wns 30.0 ps, tns 0.0 ps, 0 failing
    eco: round 1, repaired, slew: 0 pins over the limit
    eco: round 1 reroutes 2907 nets

Setup had 24 failing endpoints after the delay and none after the swaps.
The repair added 3 buffers and 43 hold buffers and resized 14 cells (12 of
them by threshold voltage). The stage marked 2,907 nets for rerouting, many
more than the cells it touched, which is not yet explained; the run was
stopped in its first routing pass, and the database it started from has
the LEF fault of ``signoff-top-3``, so a new top routing comes first.

Seventh routing, against the routed slice
-----------------------------------------

The top was placed, balanced and routed again against the routed slice's
views (``build/slice/views`` of ``slice-route-4``), so that its database
holds the routed slice's abstract (``top-route-7``, six threads). Before it,
``top-probe-1`` read top-route-6's final database twice at SS, once with
the placement estimate that the tree stage balances with and once with the
extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Insertion at SS (ps)
     - Placement estimate
     - Extracted
   * - To the slice pins
     - 272.9 to 273.6
     - 232.2 to 234.5
   * - To the top's flops
     - 528.5 to 574.7
     - 499.2 to 553.4

The same estimate read 273 ps at the slice pins on top-route-6's tree stage
too, so nothing moved the trunk after the tree. The 296 ps of ``top-cts-6``
came from the global-route views of the slice, whose clock pin loads the
trunk more. The estimate thus overstates the trunk by 40 ps and the top's
own branches by about 25 ps. The tree stage now balances the slices 15 ps
later than the estimate asks (``SLICE_TRUNK_BIAS`` in ``flow/top/config.mk``,
``630f020``), and the rest of the old 58 ps came from the global-route
views, which the routed views replace. ``top-route-7``'s tree stage set the
slices as the target and delayed the top's branches to them::

    post_cts: round 1, target 478.1 ps
    post_cts: slice pins 273.5, 273.2, 273.2, 272.8 ps, top sinks 465.7 to 501.2 ps, all sinks 448.0 to 538.2 ps, skew 90.2 ps
    report_clock: setup in the functional mode: wns 23.9 ps, tns 0.0 ps
    report_clock: hold in the functional mode: wns 21.8 ps, tns 0.0 ps

The detailed route of ``top-route-7`` was killed by the kernel's
out-of-memory killer in its second pass (19 GB beside the slice's 15 GB
route and a 13 GB router trial), so ``top-route-8`` (``93d2cac``, seven
threads) routed the same tree again. Global routing had no overflow
(672,806 um, 15.0%), and detailed routing converged in 1 h 35 min::

    [INFO DRT-0199]   Number of violations = 12012.
    [INFO DRT-0199]   Number of violations = 1708.
    [INFO DRT-0199]   Number of violations = 1201.
    [INFO DRT-0199]   Number of violations = 73.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report (``top-gds-8``, against the ECO'd slice's views) shows
the balance nearly right: the top's flops at 434.9 to 495.9 ps at SS and
the slices at their pins (234.4 to 251.2 ps) plus 177.9 to 264.6 ps inside.
Hold missed by only 6.8 ps at SS on three paths, against 58.4 ps before the
trunk bias, and passed at FF by 17.5 ps::

    210.9  210.9   clock network delay (propagated)
    277.3  488.2 v u_slice1/xmit_byte_enable[23] (pwt_slice)
    491.0  491.0   clock network delay (propagated)
     -6.8   slack (VIOLATED)

Setup missed by 217.6 ps on two nets. Each runs 195 um from a buffer near
slice 2 to the ``wr_data`` pins of slices 0, 1 and 2, and each slice pin
loads it with 24.9 fF, since the slice's input wire stands behind the pin.
The router laid them on M2 and M3 with detours (24 M2 and 33 M3 segments
for ``net8684``), so the net reads 122 fF and a 1.6 ns slew at
``u_slice0/wr_data[134]``, where the repair before routing had counted on
a global route over higher layers::

    196.0  951.2 ^ place8685/Y (BUFx3_ASAP7_75t_L)
    528.8 1479.9 ^ u_slice0/wr_data[134] (pwt_slice)
   -217.6   slack (VIOLATED)

The top's ECO stage (``top-eco-4``) swapped 145 cells and brought the
failing setup paths from 15 to 2, but it stopped when it went on to buffer
them: once the global router's tracking has started on the routed top, the
resizer cannot build its trees from the global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27126_/Y' and net '_14814_' at grid (24795, 184965): found route to 1 pins, expected 3

The stage now swaps only on the top (``ECO_SWAP_ONLY``), and ``top-eco-5``
(``fe0412b``'s flow) left those two nets, 60 slew pins and the three hold
paths, which have no cell between the slice pin and the top register. The
stage's own report prints the first path group's worst slack in its wns
field (748.2 ps); its tns and failing counts are the figures that count.
The fix is at the cause: keep those nets off M2 and M3 in routing (a layer
range or a non-default rule for the long nets into the slices), or buffer
them before routing against a slice pin load that the estimate takes as
it is, and give the slices one more delay buffer in the tree for the
remaining 7 ps of hold.

Last, the ECO'd top takes the final slice abstract: ``flow/top/refresh_slice.tcl``
rebuilds the database from its DEF with the slice views' LEF, because the
abstract's obstructions follow the slice's placed cells and ended 0.14 um
further out after ``slice-route-5``. The GDS does not change.

The routed picture, ``runs/top_route.png``, is now of ``top-route-8``
(``top-gds-8``); the ECO stage changed no wire.

Ninth routing: a fixed abstract and a calibrated tree
-----------------------------------------------------

``top-route-9`` places and routes the top again against the ECO'd slice of
``slice-route-5`` (``slice-eco-18``), whose abstract now covers the whole
outline on every layer (``flow/common/write_views.tcl``), so that no later
slice routing can move its obstructions under the top's wires. Two causes
of ``signoff-top-4``'s misses were found in the logs of ``top-route-8``:

* The long nets into the slices. At ``top-route-8``'s global route the
  buffer ``place8685`` already drove the three slice pins ``wr_data[134]``
  of slices 0 to 2, and ``place8744`` those of ``wr_data[156]``, yet the
  stage's repair found only 3 capacitance violations in the whole top. That
  stage had read the views of ``slice-route-4``'s ECO. The views of
  ``slice-eco-18`` give those pins 21.4 fF at SS, and the new placement,
  repaired against them, starts from those loads.
* The clock estimate. The routed tree reached every group 8 to 39 ps before
  the placement estimate, by different amounts (slice pins of the west
  branch -23.7 ps, of the east branch -38.8 ps, the south taps -7.7 to
  -17.9 ps, the rest -21 to -33 ps), so the balanced estimate came out as
  16.8 ps between the two slice pairs and 434.9 to 495.9 ps over the top's
  registers. The balance now corrects each group's estimate by its own
  figure (``TOP_CLOCK_BIAS``) and moves each branch's pair of slices on its
  own.

The first tree stage stopped on a bracket error in the new branch lookup
(fixed in ``2abf493``). The second balanced every group to 463.6 to 481.2 ps
in routed terms::

    post_cts: slice pins 272.0, 271.7, 298.9, 298.6 ps, top sinks 472.8 to 525.8 ps, all sinks 449.6 to 563.5 ps, skew 113.9 ps
    report_clock: hold in the functional mode: wns 25.4 ps, tns 0.0 ps

The estimated skew reads 113.9 ps because the estimate is not corrected;
in routed terms the slice pins should land about 12 ps apart.

The global route then stopped. One root net of the tree builder,
``clknet_0_clknet_tap_south2``, put a usage of 200 against a capacity of 22
into its pin's cell below slice 3, and once the router had dropped that
net's spacing rule it failed on another net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clknet_tap_south2
    [ERROR GRT-0183] Net slice_snp_entry\[2\]: heap underflow during 3D maze routing.

The global route hook now takes the tree builder's spacing rule off its own
nets before routing and keeps the trunk's rule, and the stage runs again
from the tree's database (``top-route-9b``).

With the spacing rule off the tree builder's nets, ``top-route-9b``
(``797efd5``, seven threads) routed globally with no overflow and in detail
with no violation (11,849, 1,980, 1,317, 72, 4, 3, 3, 0), in 95 minutes for
the route stage, 72 of them in detailed routing, beside the slice's runs.
The global route's repair met both margins (setup +25.1 ps, hold +30.0 ps)
with 299 buffers for slew and 384 for hold. The final report
(``top-gds-9``, extracted, against ``slice-eco-18``'s views)::

    report_clock: insertion to u_slice0/core_clk: 228.8 ps
    report_clock: insertion to u_slice1/core_clk: 248.2 ps
    report_clock: insertion to u_slice2/core_clk: 278.9 ps
    report_clock: insertion to u_slice3/core_clk: 280.8 ps
    report_clock: insertion to top flops: 5550 sinks, 460.2 to 514.5 ps, mean 482.5 ps
    report_clock: setup in the functional mode: wns -25.3 ps, tns -61.5 ps
    report_clock: hold in the functional mode: wns 9.5 ps, tns 0.0 ps

The long nets into the slices are gone (no capacitance or slew pin over
its limit, though the slices' inputs had no limit then, see below), and the top's registers sit where the corrected balance put
them (460 to 515 ps against 435 to 496 ps in ``top-route-8``). The branch
correction did not hold: the west pair came out 24 and 43 ps early against
its estimate and the east pair, behind one delay buffer, 19 and 20 ps, so
the slice pins spread over 52 ps. Each branch's error depends on its own
routing, so one routing's figure does not carry to the next.

The ECO stage now mends the tree on the routed top (``flow/top/eco_clock.tcl``):
it takes the east branch's delay buffer out and gives slice 0 a buffer at
its clock pin, and the scratch router routes the three changed nets.
``top-eco-7`` used a BUFx2 there, which put slice 0 62 ps later at SS
(290.8 ps) while the east pins came 28 ps earlier; ``top-eco-8`` uses the
trunk's chain buffer (BUFx12f).

``top-eco-9`` (``5fc0c58``) ran both rounds. The first took the east
branch's buffer out, put a BUFx12f at each west slice's pin, swapped 219
cells and added 239 hold buffers, and the ECO router routed the 500 changed
nets in 24.5 minutes. The second round swapped 17 cells and changed no wire::

    report_clock: insertion to u_slice0/core_clk: 240.0 ps
    report_clock: insertion to u_slice1/core_clk: 239.5 ps
    report_clock: insertion to u_slice2/core_clk: 250.8 ps
    report_clock: insertion to u_slice3/core_clk: 252.7 ps
    report_clock: insertion to top flops: 5550 sinks, 460.1 to 518.1 ps, mean 482.2 ps
    eco: round 1, routed, slow setup: wns 12.8 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps
    eco: round 1, routed, fast hold: wns 24.1 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps

Sign-off of the result is in ``runs/top_signoff.rst`` (``signoff-top-5``).
The routed picture, ``runs/top_route.png``, is now of ``top-route-9``.

Slew at the slice inputs
------------------------

Flat timing of ``top-eco-9`` (``flat-final-3``) missed setup by 66.9 ps into
the slices, while the top's view-based sign-off passed the same paths. The
worst path leaves ``u_snoop.slice_snp_address[5]`` and reaches
``u_slice3/snp_address[5]`` through ``place9162`` (BUFx4) and 9.2 kOhm of
wire, with a wire delay of 296 ps (Elmore, from the top's SPEF) and 852 ps of
slew at the pin. The slice's Liberty view reads that slew off the end of its
setup table, so the view-based check gave +38.1 ps, and sign-off's slew check
ignored the pin, since the view gives its inputs no transition limit and the
top's constraints set none. With a limit of 320 ps on the whole design,
the closed top fails on 682 slice input pins (``signoff-top-6-slew``,
``--only electrical`` on ``top-eco-9``)::

    fail slew/shift/SS: 682 pins over; worst u_slice0/wr_data[161] 1.163 ns (at most 0.32)
    fail slew/shift/TT: 600 pins over; worst u_slice0/wr_data[161] 1.134 ns (at most 0.32)
    fail slew/shift/FF: 574 pins over; worst u_slice0/wr_data[161] 1.119 ns (at most 0.32)

Every pin over the limit is a slice input. The top's constraints now carry
``set_max_transition 320`` on the design (``cf6c43e``). Routed, these nets
read a median 1.32 and up to 2.6 times the slew that placement estimates
give them, and of the 988 slice inputs over 200 ps, 4 estimated at 200 ps or
less went over 320 ps routed, so the ECO repairs slew 35% under the limit.

The same analysis found the east slices' clock pins driven straight from
the east branch buffer through 2.3 kOhm of wire, each with 14.5 fF of pin
load in the view. They read 163 to 168 ps of slew at SS against 22 ps at
the west pins, which sit behind their own BUFx12f, and flat timing ran the
east slices' trees 10 ps longer. The clock leaf that failed the clock slew
check at TT (``clknet_leaf_10_clknet_tap_north0``) spans 133 um from its
driver at x = 98 um to four flops near x = 155 um and two near x = 38 um.
The ECO settings now put a BUFx12f at every slice's clock pin and give the
leaf's far flops buffers of their own (``ECO_CLOCK_SPLITS``).

``top-eco-10`` (``cf6c43e`` and ``b8ed050``) ran the first ECO round with
these changes on ``top-route-9``. The repair met every target on estimated
wires, but at a size that the routing could not take::

    eco: round 1, start, slew: 682 pins over the limit
    [INFO RSZ-0038] Inserted 1061 buffers in 681 nets.
    [INFO RSZ-0032] Inserted 444 hold buffers.
    eco: round 1, repaired, slow setup: wns 13.1 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps
    eco: round 1, repaired, fast hold: wns 30.0 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps
    eco: round 1, repaired, slew: 4 pins over the limit
    eco: round 1 reroutes 3355 nets

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Router
     - Result
   * - ECO router (``flow/eco_route``)
     - First pass of four iterations in 73.5 minutes at eight threads (24,212,
       12,414, 9,163 and about 8,000 violations, 14.6 GB). Then 444 routes
       left their windows and the pass began again on the whole die. It was
       stopped.
   * - Detailed router in place
     - A global route of the 3,355 unwired nets and OpenROAD's
       ``detailed_route`` with every other wire kept (a script since
       removed). The first attempt stopped with DRT-1231 on
       ``u_ring_node.data_high[7]$_DFFE_PP_/SE``; the second ran all 64
       iterations in 63 minutes and stuck at 14,873 violations (7,818
       shorts, 4,132 end-of-line keep-outs, 1,077 metal spacing, 991 cut
       spacing) on 4,470 nets, because the kept wires are fixed for it.

Both attempts were stopped, and ``top-eco-9`` stays the closed top. The
fix belongs before routing. ``top-place-10`` placed the top again with the
new limit in the constraints (``FLOW_VARIANT=place10``, the ORFS steps of
``make top-replace``), and placement's own repair then held every slice
data input within the limit on estimated wires:

.. list-table::
   :header-rows: 1

   * - Placement, estimated wires
     - Slice data inputs over 200 ps
     - Over 320 ps
     - Worst
     - Cells
   * - ``top-route-9``'s (no limit)
     - 900
     - 612
     - 854 ps (``u_slice3/test_mode``)
     - 33,213
   * - ``top-place-10`` (limit 320 ps)
     - 61
     - 0
     - 253 ps (``u_slice3/wr_data[174]``)
     - 33,601

``top-cts-10`` built the trunk and trees on that placement (the ORFS steps of
``make top-cts``, eight threads), reported on estimated wires at SS::

    report_clock: insertion to u_slice0/core_clk: 271.9 ps
    report_clock: insertion to u_slice1/core_clk: 271.6 ps
    report_clock: insertion to u_slice2/core_clk: 299.1 ps
    report_clock: insertion to u_slice3/core_clk: 298.8 ps
    report_clock: insertion to top flops: 5550 sinks, 478.1 to 534.3 ps, mean 498.8 ps
    report_clock: setup in the functional mode: wns 19.9 ps, tns 0.0 ps
    report_clock: hold in the functional mode: wns 39.6 ps, tns 0.0 ps

Routing and the ECO rounds have not been run on it.
Routed slew can read up to 2.6 times the estimate, so the route stage's
repair and the ECO rounds must still be checked against the limit.

Routing in the first whole make signoff run
-------------------------------------------

``top-route-10``, ``top-route-10b`` and the ECO runs ``top-eco-11`` to
``top-eco-13`` are recorded in ``runs/make_signoff.rst``.
