Top sign-off
============

First whole run
---------------

Run ``signoff-top-1`` was the first whole ``signoff run signoff/pwt_top.toml``
in both modes, at commit ``d10558c`` with ``patience = 4`` and four jobs, on
the routed top of ``top-route-1`` and the routed slice's views. It took
94 minutes, 65 of them in drc, which ran on 224 windows of the die. It passed
23 checks (lock, design, size, equiv, crossings, grid, placement, lvs, bench,
rtl, parasitics, corners, clocks, constrained, exceptions, sdc, power, routing,
coverage, macros, gatesim, mutants, goals) and failed six::

    FAIL  structure    5 of 6 items passed, 74 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": snp_address[0], ...
    FAIL  electrical   7 of 13 items passed, 993 s
            fail slew/func/SS: 117 pins over; worst _24151_/A2 1.77 ns (at most 0.32), _24150_/A 1.768 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed, 995 s
            fail setup/func/SS: -0.014477 ns (at least 0), u_snoop.capture_result_entry[8]$_DFF_P_/QN to u_snoop.snp_answer_hit$_DFF_P_/D; 5 of 13519 endpoints miss
            fail output_setup/func/SS: -0.057958 ns (at least 0), u_intake.beat_data[9]$_DFF_P_/QN to scan_out[17]; 2 of 370 endpoints miss
            fail hold/func/SS: -0.0114 ns (at least 0), snp_address[7] to u_snoop.written_slice[1]$_DFF_P_/D; 1 of 13342 endpoints miss
            fail hold/func/FF: -0.000556 ns (at least 0), u_intake.beat_data[42]$_DFF_P_/QN to u_intake.line_second_data[298]$_DFFE_PP_/D; 2 of 13342 endpoints miss
    OPEN  ir           0 of 2 items passed, 1670 s
            fail drop/VDD: 10.09 % (at most 2), 70.6 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 157.344)
            fail drop/VSS: 13.859 % (at most 2), 97 mV at u_scheduler.gen_queue[2].u_queue.u_regfile.u_macro (34.42, 156.96)
    FAIL  drc          3 of 4 items passed, 5662 s
            fail rule/M6.W.3: 72 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (421.81, 143.31) in pwt_top, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pwt_top: run once with --record, and commit it
    SIGNOFF FAIL pwt_top (not signed off): 23 passed; failed: structure, drc, slack, electrical, record; open: ir

Causes and fixes
----------------

The six misses have five causes, each fixed for the next top run
(``top-route-2``):

* ``snp_address[5:0]`` is the byte offset of a snooped line, which the design
  ignores by its interface. The configuration now lists it under
  ``[[allow]]`` with that reason, and ``--only structure`` passes
  (7 of 7 items).
* The flow held ``test_mode`` by case analysis, so its port got no buffer and
  its net no repair, and it reached the reset bypass cells of the ring node
  with a 1.77 ns slew. The flow now leaves it free, as it does
  ``scan_enable``. The other slew misses (up to 0.46 ns) are repeaters on long
  top nets, and repair now aims 20% inside the limits.
* ``scan_out[17]`` was driven from a chain that ended at the south edge,
  620 um from its port. The top's chains now turn to end beside their ports.
  Setup and hold repair now keep 10 ps and 20 ps of margin, against the
  -14.5 ps at the snoop's answer registers and the -11.4 ps of input hold at
  SS, which the flow had read as met.
* The register files drew their 10 mA through one M5 strap, and the west
  strip had no VSS bump. The grid and bumps were reworked (see the IR
  experiments below).
* The clock trunk's double-width rule broke M6.W.3 where the router jogged
  the trunk vertically on M6. The rule now doubles the spacing only.

The record check needs a first row for the top in ``runs/signoff.csv``,
which a later whole run writes with ``--record``. The power figure was
50.5 mW for the top's own cells and register files.

Grid experiments
----------------

The grid was judged before routing again, on the routed top's cells with the
old grid removed and a new one built by ``pdngen``, with ``signoff run
--only ir`` on each database (runs ``ir-exp-3`` to ``ir-exp-7``; in ``ir-exp-2`` the register file grid had no way up to M8, and the check stopped on the unconnected grid):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - ``top-route-1``: M5 and M6 at 10.8 um, M7 at 21.6 um, M8 and M9 at 25 um, no VSS bump in the west strip
     - 10.09%
     - 13.86%
   * - Register file grids up to M8, M5 and M6 at 5.4 um, M7 at 10.8 um
     - 2.91%
     - 5.71%
   * - The same, with a VSS bump column over the west strip
     - 2.91%
     - 3.82%
   * - The same, with M8 and M9 at 12.5 um (the grid now in the flow)
     - 1.29%
     - 1.74%
   * - The same, with M5 and M6 back at 10.8 um
     - 4.38%
     - 4.30%
   * - The same, with M7 also back at 21.6 um
     - 4.31%
     - 4.20%

Every layer of the new grid carries its share. M8 and M9 cannot be made wider
than 2 um in the kit (PDN-0107), so their pitch was halved instead. These
figures come from the old placement and routing, so the next run's own IR
check decides.

Second routing, stopped
-----------------------

Run ``top-route-2`` (commit ``cbdb084``, eight threads) took the flow with
all of these fixes through global routing with no overflow. After repair at
global route, setup met with 5.4 ps of slack, and
hold met its 20 ps margin. It was stopped 25 minutes into detailed routing,
because a bench check then showed the start-up fault in the configuration
crossing (see runs/rtl_freeze.rst), whose RTL fix changes the top's netlist.
The next top run starts from that RTL.

Third routing
-------------

Run ``top-route-3`` (commit ``34de890``, eight threads, against the views
of ``slice-route-2``) built the top from the RTL with the start-up fix, with
every fix above. Figures from the flow's own logs and reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-3``
   * - Global-route overflow
     - 0 (wire length 664,461 um)
   * - Worst setup slack after repair at global route
     - +9.83 ps
   * - Detailed routing
     - 0 violations after about twelve passes, 98 minutes
   * - Insertion at SS, flow report
     - 402.0 to 501.3 ps (the flow's spread, 99.3 ps, is not the
       project's skew figure, which the flat clock script gives)
   * - Setup at SS, final report
     - -7.0 ps
   * - Hold, final report
     - +15.8 ps at SS, +2.6 ps at FF

Its layout picture was written to the build folder and lost with the
machine before it was committed. ``runs/top_route.png`` now shows the
sixth routing (``top-route-6``), and ``runs/slice_route.png`` the rebuilt
slice (``slice-route-4``); ``runs/slice_place.png`` still shows the
placement of ``slice-route-2``, since the new one is too large to commit.

Second whole run, cut off
-------------------------

Run ``signoff-top-2`` was ``signoff run signoff/pwt_top.toml --record -j 10``
on the GDS of ``top-route-3``. The machine was shut down while it ran, and
the whole run directory went with it, so only the verdicts seen before the
stop are known, together with the rows that ``--record`` had written into
``runs/signoff.csv`` (setup slack -0.007004 ns, hold slack 0.002579 ns,
589,523 um of wire, 18,653 cells at synthesis, 50.9 mW).

Passed before the stop: lock, design, bench, size, placement, structure,
coverage, equiv, grid, parasitics, corners, crossings and macros.

Failed or open:

- ``slack``: setup -7.0 ps at SS on two endpoints at ``u_snoop.snp_answer_hit``;
  the tool also flagged the pending row for hold as stale, since no hold path
  fails on this routing.
- ``electrical``: six pins over the 0.32 ns slew limit at SS, worst 0.364 ns
  at ``place8800/A`` (the scan input of ``u_snoop.resolved[1]`` at 0.359 ns),
  and two at TT.

Not seen before the stop: drc, ir, lvs, routing, power, clocks, gatesim,
mutants and the rest. The flat timing, clock insertion, scan shift, reset and
SLVT scripts had been started on this routing and were lost with the machine
too, so the last figures of those stay the ones of ``flat-final-1`` and
``own-final-1`` on ``top-route-1``.

What the figures say: three misses of ``signoff-top-1`` that were fixed
in the flow (output setup at ``scan_out[17]``, hold at the input, and the
117 slew pins on ``test_mode``) are gone from the verdicts that were seen.
What remains is small and local: the snoop answer path, down from 14.5 ps on five registers to 7 ps on two, and
six repeater pins up to 0.364 ns. Both fit a threshold-voltage and sizing
ECO on the routed database, without new routing where the footprint is kept.

Rebuilding
----------

The machine that held ``top-route-3`` and ``slice-route-2`` was replaced,
and their databases are gone. The flow of ``34de890`` rebuilds them
(``make slice-gds``, then ``make top-synth top-replace top-cts top-route
top-gds``, at the eight threads of those runs), which takes about seven
hours on this machine, most of it the slice's detailed routing.

Third whole run, on the rebuilt top
-----------------------------------

``signoff-top-3`` ran the whole sign-off with ``--record`` and six jobs on
the rebuilt top of ``top-route-6`` (``top-gds-6``), against the routed base
slice's views (``-D slice_views=build/slice/views``)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place7748/A 0.3234 ns (at most 0.32), _16986_/A2 0.3221 ns
    FAIL  slack        35 of 42 items passed
            fail hold/func/SS: -0.058405 ns (at least 0), u_slice0/xmit_data[149] to u_merge.capture_data[149]$_DFF_P_/D; 751 of 13344 endpoints miss
            fail hold/func/FF: -0.000128 ns (at least 0), u_slice2/xmit_data[142] to u_merge.capture_data[654]$_DFF_P_/D; 1 of 13344 endpoints miss
            fail setup/func/SS: -0.029202 ns (at least 0), u_allocator.wr_data[196]$_DFF_P_/QN to u_slice0/wr_data[196]; 34 of 13521 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail shorts: 25 shorts: ... net19519 to net3694 to the inside of u_slice3 to u_allocator.wr_data[171], ...
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row pwt_top:ir:drop/*: remove the row
    FAIL  macros       10 of 11 items passed
            fail lef/pwt_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 63.367 ps (at most 60), u_merge.tx_header[7]$_DFF_P_/CLK; 2 of 5843 pins over

Passed: lock, design, size, structure, crossings, bench, coverage,
placement, power, parasitics, equiv, corners, grid, rtl, routing,
exceptions, constrained, sdc, gatesim and mutants. The static drop now meets
the top's 2% (1.29% on VDD and 1.74% on VSS, 9.1 mV and 12.2 mV), so the
reworked grid and bumps hold on the rebuilt top, and the snoop answer path
no longer misses setup with the 25 ps repair margin.

Two misses are new and share one cause. The top took its database's slice
LEF from the placed slice's abstract (``top-replace`` against the stand-in)
and kept it through the tree and routing, whose views only change timing.
That abstract covers less of every layer than the routed slice's wires, so
the top routed wires where the slice has its own, and sign-off finds both
the LEF difference and 25 shorts, some into ``u_slice3``. ``make signoff``
now places the top against the routed slice's views, as ``top-route-3`` did;
building the top beside the slice's detailed route needs an early abstract
that blocks every layer the routed slice may use, which does not exist yet.

The slack misses are the clock imbalance at the slice pins
(``runs/top_route.rst``), which the top's ECO stage turns around in its
repair view. The drc check was still running, and record had not reported,
when the session's runs were stopped, so M6.W.3 on the spacing-only trunk
and the record verdict remain unseen.

Fourth whole run, on the rebuilt top
------------------------------------

``signoff-top-4`` (``fe0412b``, twelve jobs, with ``--record``) judged the
ECO'd top of ``top-route-8`` against the ECO'd slice's views
(``slice-eco-18``). It passed 22 checks, ir (the top's own drop), macros
(now that the database holds the final slice abstract), power, sdc,
constrained, equiv, gatesim and the function checks among them. The misses
fall into three groups.

* Two long nets into the slices. ``u_allocator.wr_data[133]`` and
  ``[134]`` each reach three slice pins over 195 um, and the router laid
  them on M2 and M3. They give the two setup misses (-135.6 ps), the slew
  pins (47 at SS) and the ten load misses::

      fail setup/func/SS: -0.13557 ns (at least 0), u_allocator.wr_data[134]$_DFF_P_/QN to u_slice0/wr_data[134]; 2 of 13521 endpoints miss
      fail capacitance/func/SS: 10 pins over; worst place8744/Y 132.4 fF (at most 92.16)

* The slice abstract. The top was routed against ``slice-route-4``'s
  abstract, and ``slice-route-5``'s cells reach 0.144 um further east, so
  top wires touch the slices at their east edges: one LVS short, two M5.S.2
  markers and the routing check's shorts and spacing faults, all at x =
  127.5, 222.6, 317.6 and 412.7 um::

      fail shorts: 1 shorts: net8860 to net8942
      fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (222.59, 232.47) in pwt_top

* Three slice-to-top hold paths at SS (-6.8 ps), with no cell to swap, and
  one M3 corner spacing (M3.S.6) at (111.66, 42.60) between a clock leaf
  and a signal net, which the router did not report.

The clocks check failed only on the clock slew row of ``signoff-top-3``,
under which nothing fails any more, and the row is gone. The drc check ran on 224 of the die's 1,118 windows.

Fifth whole run
---------------

``signoff-top-5`` (``5fc0c58``, eight jobs, with ``--record``) judged the top
of ``top-route-9`` through both ECO rounds of ``top-eco-9`` with the slice of
``slice-eco-20``, in 40 minutes::

    FAIL  grid         6 of 7 items passed, 185 s
    FAIL  electrical   13 of 15 items passed, 313 s
    FAIL  slack        42 of 44 items passed, 316 s
    FAIL  lvs          7 of 8 items passed, 572 s
    FAIL  clocks       14 of 16 items passed, 596 s
    OPEN  routing      5 of 6 items passed, 1182 s
    OPEN  drc          3 of 4 items passed, 2423 s
    figures: ... setup_slack_ns=0.012793 hold_slack_ns=0.024106 ...
    SIGNOFF FAIL pwt_top (not signed off): 21 passed; failed: grid, lvs, slack, clocks, electrical; open: routing, drc

Setup (+12.8 ps), hold, slew, load and LVS now pass: their failures are
only the pending rows under which nothing fails any more, which are gone.
The slices' east edges are clean in drc, lvs and routing. What remains:

* Grid. The second ECO round starts from the first round's refreshed
  database, which ``refresh_slice.tcl`` had read from the DEF without the
  supply connection rules, so its refill was left on no supply (279,412
  pins). The refresh now adds the rules and connects again. After a refresh
  of the final database, ``signoff-top-5-grid`` (``--only grid``) passed
  7 of 7.
* One M2 corner spacing marker (M2.S.6, the routing check's corner spacing
  fault) at (140.93, 42.06) between ``_03147_`` and ``net10346``, a net that
  the ECO router ripped and routed again in the first round.
* Clock slew at TT, 70.975 ps against 60 ps on the five flops of one leaf
  net of ``clk_tap_north0``, which no ECO round touched.

The top's ordering ECO on the signed-off slice
----------------------------------------------

``signoff-top-eco-3`` (commit ``df770be``) signed off the top's order
variant as it stood, ``top-order-3``'s database, against the views of
``slice-order-6``, with ``--record``::

    SIGNOFF PASS pwt_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +12.7 ps and hold +28.1 ps. ``make top-order`` had found the
order variant up to date, since its rule did not name the slice's views;
it now does. ``top-order-4`` then ran the top's ordering ECO on
``top-eco-14`` against those views, as the sub-make of ``make top-order``
with the views named old (``-o``), in 382 s::

    eco: round 1, start, slow setup: wns 13.3 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps
    eco: round 1, start, fast hold: wns 28.1 ps, tns 0.0 ps, 0 failing, 0 under 0.0 ps
    eco: round 1, 0 cells swapped for setup and 0 for hold
    eco: round 1, swapped, slew: 0 pins over the limit

Its netlist and its DEF, date lines aside, are identical to
``top-order-3``'s. Its whole sign-off with ``--record``
(``signoff-top-eco-4``, 25 minutes at ten jobs)::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  frozen       4 of 4 items passed, 150 s
    SIGNOFF PASS pwt_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +12.7 ps, hold +28.1 ps and a static drop of 1.25% on VDD and
1.75% on VSS. The frozen check starts from the top's routed base and counts
the closed top's own ECO rounds: 755 cells added, 873 resized, 0 removed,
0 moved, 1,229 nets rerouted. The routed picture of this database is
``runs/top_order.png``, written with ``flow/common/picture.tcl``
(``PICTURE_ODB`` the order variant's ``6_final.odb``, ``PICTURE_WIDTH=600``,
``PICTURE_WIRES=1``).
