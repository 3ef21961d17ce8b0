Slice sign-off
==============

Run ``signoff-slice-1`` was the first whole ``signoff run`` of the routed
slice (``slice-route-2``) at commit ``f35d83b``, with eight cores and
``--record``. It took 18 minutes. Twenty-two checks passed, among them the
bench and gate simulation, equivalence with the synthesized netlist and the
RTL, crossings, routing, DRC, LVS, clocks, constraints and mutants::

    PASS  routing      6 of 6 items passed, 832 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 992 s
    SIGNOFF FAIL pwt_slice (not signed off): 22 passed; failed: power, ir, parasitics, slack, electrical

Names of the scan port buffers
------------------------------

Three failures had one cause::

    fail SS: 16 of 32155 loaded nets have no or partial parasitics (unrouted or open?): _01603_, _01696_, _06031_, scan_out[0]_scan, scan_out[1]_scan and 11 more
    error run: the parasitics do not fit the layout (instance scan_out\[2\]_scan_buffer:A not found)

The scan stitch script names each port buffer and its net after the port bit
(``scan_out[2]_scan_buffer``). Extraction wrote the instance with escaped
brackets and the net without, so the SPEF did not match the netlist on the
eight buffers' 16 nets, and the power and drop runs stopped. The routing check
found no open. A hook in the fill step now renames them without brackets
(``scan_out_2_scan_buffer``), and the slice was finished again from the fill
step for ``signoff-slice-2``.

Timing and slew
---------------

Setup misses by 22.9 ps at SS on 41 endpoints (539 ps in all). Each runs from
an address memory's read data through the four-way compare and the hit
encode into the tag state's predecessor field, which fans out to 64 flops::

    fail setup/func/SS: -0.022943 ns (at least 0), u_memory.gen_address_way[2].u_ram_address.u_macro/rd_out[6] to u_tag_state.predecessor[153]$_DFFE_PP_/D; 41 of 13556 endpoints miss, by 0.539 ns in all

The memory is clocked 54 ps after the capturing flop (297 ps against 243 ps
from the slice pin), because it hangs one buffer below the register tree and
the flop's branch is gated. The memories' views are typical only, so this
path is an estimate.

Hold misses by 6.3 ps at SS and 6.1 ps at FF on one input, ``wr_data[16]`` to
its port register ``u_store.beat_data[16]``, with the 0 ps minimum input
delay of the slice budget. Ten pins exceed the 0.32 ns slew limit, the worst
an input buffer at 0.341 ns.

Each of these is listed in the open items with its figure. They are for an
ECO round on the routed slice (useful skew on the compare's endpoints, a
delay cell on the one input, and larger drivers on the ten nets), which was
not run in this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slice-1``
   * - Setup slack at SS
     - -22.9 ps, 41 endpoints
   * - Hold slack at FF
     - -6.1 ps, 1 endpoint
   * - Slew over the limit
     - 10 pins, worst 0.341 ns
   * - Cell area
     - 4,836 um2
   * - Wire length
     - 297,490 um
   * - Mutants
     - pass (one survivor, an inverted memory clock that no output shows)

Second run
----------

Run ``signoff-slice-2`` (commit ``1cec831``) judged the slice finished again
from the fill step with the renamed buffers. Parasitics and power now pass
(42.1 mW on the workload), and the static drop is measured::

    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  power        3 of 3 items passed, 775 s
    FAIL  ir           0 of 2 items passed, 990 s
            fail drop/VDD: 1.913 % (at most 1), 13.4 mV at u_memory.gen_address_way[3].u_ram_address.u_macro (79.04, 180.768)
            fail drop/VSS: 1.832 % (at most 1), 12.8 mV at u_memory.gen_address_way[3].u_ram_address.u_macro (79.04, 180.768)
    SIGNOFF FAIL pwt_slice (not signed off): 24 passed; failed: ir, slack, electrical

The drop peaks at the north-east address memory, in the corner farthest from
most of the M6 pin shapes. Each memory's M4 supply bars reach the grid only
where an M5 strap crosses them, and the memories' own 1.5 mW to 3 mW are drawn
through those few vias. M5 straps at a closer pitch over the memories, with
their own connections, are the fix for the next slice build. The setup, hold
and slew misses are those of the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-slice-1``
     - ``signoff-slice-2``
   * - Checks passed
     - 22
     - 24
   * - Power on the workload
     - not run
     - 42.1 mW
   * - Static drop, VDD and VSS
     - not run
     - 1.91%, 1.83% (limit 1%)
   * - Setup slack at SS
     - -22.9 ps
     - -22.9 ps
   * - Hold slack at FF
     - -6.1 ps
     - -6.1 ps

ECO trial on the routed slice, stopped
--------------------------------------

Run ``slice-eco-1`` tried the stage ``make slice-eco`` (script
``flow/slice/eco.tcl``, four threads) on the routed slice of
``slice-route-2``. The stage reads the final database with the extracted
SPEF at each corner, repairs slew, setup (to 10 ps) and hold (to the flow's
margin) with the placement and routing estimated only for the nets it
changes, legalizes, destroys the wires of every touched net and routes them
again incrementally, then fills and writes the database as the fill step of
its own flow variant, ``eco``, whose final report, GDS and views follow as
for the base variant.

Its incremental detailed route did not converge in time. The router's log
read 2,648 violations after the first pass, 641 after the second and 593
after the third, each pass taking about 40 minutes at four threads, and the
run was stopped there; no database was written, so the stage has no figures
of slack. The stage stays in the flow as it was run, outside ``make signoff``
and CI, and is unfinished. What the next attempt changes: it runs at eight
threads, and it repairs first by threshold-voltage swaps and sizing that keep
each cell's footprint, so that far fewer nets lose their wires, before it
adds any buffer.

Third sign-off run and the ECO stage
------------------------------------

``signoff-slice-3`` ran the whole sign-off with ``--record`` on the rebuilt
slice of ``slice-route-4`` (flow of ``1d99dfc``, six jobs)::

    FAIL  electrical   13 of 14 items passed, 385 s
            fail pending/slew/*: nothing fails under the pending row pwt_slice:electrical:slew/*: remove the row
    OPEN  slack        33 of 36 items passed, 390 s
            fail setup/func/SS: -0.033888 ns (at least 0), wr_address[20] to u_store.beat0_address[20]$_DFF_P_/D; 19 of 13556 endpoints miss, by 0.1252 ns in all
            fail hold/func/FF: -0.000298 ns (at least 0), u_store.beat_data[147]$_DFF_P_/QN to u_memory.u_ram_line_high.u_macro/wd_in[19]; 1 of 13556 endpoints miss
    OPEN  ir           0 of 2 items passed, 1038 s
            fail drop/VDD: 1.271 % (at most 1), 8.9 mV at clkbuf_memory_3 (73.278, 186.57)
            fail drop/VSS: 1.7729 % (at most 1), 12.4 mV at clkbuf_memory_3 (73.278, 186.3)
    SIGNOFF FAIL pwt_slice (not signed off): 25 passed; failed: electrical; open: ir, slack

Three of the four misses of ``signoff-slice-2`` are gone at their cause: no
pin breaks the slew limit (repair 15% inside it), the address memory path no
longer sets the worst setup (the memories are clocked a level above their
flops), and no input misses hold. drc, lvs, routing, grid and the other
checks pass. What is left:

* Setup -33.9 ps on 19 inputs, whose hold buffers from the flow's extra
  input margin drive long wires (``runs/slice_route.rst``).
* Hold -0.3 ps at FF into a line memory's write data.
* IR drop 1.27% on VDD and 1.77% on VSS. The memories' own straps took the
  drop off the address memories, but the worst points now lie where the
  core straps stop short of a memory halo, so the rails are fed from one
  side only: the top row between address ways 2 and 3, and a column just
  west of the east line memory. The worst spots are the memory clock
  buffers, which the flow puts at the halo edges. From the voltage map
  (``ir/VSS.voltage.csv``), one point per 6 um::

      (73.116, 186.3)  12.4 mV  FILLER_685_1333 (beside clkbuf_memory_3)
      (62.64, 121.5)    8.4 mV  clkbuf_memory_5
      (16.389, 186.3)   6.4 mV  hold5966 (beside clkbuf_memory_1)
      (62.64, 38.88)    5.7 mV  clkbuf_leaf_74_core_clk_regs

The slice's ECO stage (``flow/common/eco.tcl``, the ``eco`` flow variant)
takes these on the routed database. It swaps threshold voltages in place
first, resizes and buffers only what that leaves, repairs hold against the
sign-off budget's 0 ps minimum input delay with a 10 ps margin, moves each
memory clock buffer beside the nearest core M5 strap pair, locks every
unchanged cell through legalization, and destroys the wires of the touched
nets alone. In ``slice-eco-2`` (four threads, without the buffer move) the
swaps alone took setup from -39.2 ps to +12.8 ps at SS in the flow's view,
with no new cell; hold repair then added 106 buffers and left +10.0 ps at
FF, and 350 nets were to be rerouted. That run was stopped during its first
routing pass for ``slice-eco-4``, which adds the buffer move and runs at
eight threads::

    eco: clkbuf_memory_3 moved 7.10 um to the strap at x = 66.18 um
    eco: clkbuf_memory_5 moved 7.26 um to the strap at x = 55.38 um
    eco: round 1 reroutes 357 nets

``slice-eco-4`` repaired as ``slice-eco-2`` did and then stopped routing
once, ten minutes in, on a pin that the round had not touched::

    [ERROR DRT-1231] Pin u_tag_state.state\[113\]$_SDFFE_PN0P_/SE does not have access point
    eco: round 1, attempt 1: rerouting net3852 for u_tag_state.state\[113\]$_SDFFE_PN0P_/SE

The second attempt's passes left 2,691 and then 1,812 faults, at about
twenty minutes a pass, and the run was stopped with the session's other runs
before it wrote a database. Like ``slice-eco-1``, the incremental route
starts from thousands of faults although it reroutes only about 350 nets,
so its runtime, not the repair, is what keeps the ECO'd slice from
sign-off. Finding where those faults stand (the router's report of the
first pass) is the next step.

Grid fix at the rail ends
-------------------------

The memory clock buffers do not cause the drop. Each draws about 26 uW,
against 4.5 mW for each address memory, and they only happen to stand at
the far ends of rails that a memory halo cuts off from the 10.8 um M5
straps. The core strap pair at x = 76.9 um lands on address way 3, so
pdngen stops it below that memory's halo, and the rows between ways 2 and
3 (x = 66.0 to 74.0 um) are fed from the pair at x = 66.1 um alone. Their
18 nm rails then run 7.8 um to the last cell. The same holds west of the
east line memory and at the ends of the gaps between ways 0 and 1 and ways
1 and 2. All four address memories read the same 4.5 mV, way 3 included.

``ir-study-1`` rebuilt only the grid on the routed slice of
``slice-route-4`` with OpenROAD's ``analyze_power_grid``, with the instance
powers and M6 sources of ``signoff-slice-3``. It reproduced the sign-off
figures (1.77% and 1.27%) with the committed grid, and then tried straps
over the memories (no change, since those rails lie outside them) and
single M5 strap pairs at the four rail ends. The scratch scripts are not
kept, and the figures only guided the change. The figure that counts is
sign-off's on the rebuilt slice.

.. list-table::
   :header-rows: 1

   * - Worst drop, VSS / VDD (mV)
     - Committed grid
     - With the four pairs
   * - Whole slice
     - 12.41 / 8.90 (1.77% / 1.27%)
     - 4.51 / 4.54 (0.64% / 0.65%)
   * - Address memories, each
     - 4.51 / 4.54
     - 4.51 / 4.54
   * - Cells beside way 3
     - 12.41 / 8.90
     - 1.65 / 1.30
   * - Cells west of the east line memory
     - 8.36 / 7.27
     - 1.23 / 1.17
   * - Logic mean
     - 0.51 / 0.50
     - 0.30 / 0.30

The pairs (x = 16.6, 28.1, 62.6 and 73.2 um) stand beside the memories, so
no M5 track over a memory is lost, and they add eight M5 tracks over the
logic. M6 and the supply pins do not change, so the top's grid still lands
on the same straps. The change is in ``flow/slice/pdn.tcl`` (``954e4bc``),
and the slice is routed again with it (``slice-route-5``). The buffer move
in the ECO stage was taken out, since it rested on the wrong cause.

ECO stage without rerouting
---------------------------

The faults of ``slice-eco-1`` and ``slice-eco-4`` had one cause: the global
router dropped the wires of every net that it tracked as changed, and it
tracked every cell that the resizer swapped. With 30 setup swaps and 94
hold swaps, ``slice-eco-5`` handed 71 nets to the detailed router, yet its
first pass found 975 faults at 60% in 20 minutes and stopped on the same
untouched pin as ``slice-eco-4``::

    eco: round 1 reroutes 71 nets
    Completing 60% with 975 violations.
    [ERROR DRT-1231] Pin u_tag_state.state\[113\]$_SDFFE_PN0P_/SE does not have access point

``slice-eco-8`` kept the global router out of the swaps and found the
design unrouted after a round that had changed no net. ``slice-eco-9`` and
``slice-eco-10`` showed why: on a routed block the resizer's own swap starts
the router's tracking, and without a global route loaded it crashed there::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The stage now makes its threshold-voltage swaps itself, path by path
(``swap_paths`` in ``flow/common/eco.tcl``): cells on a setup path take the
next faster flavour where their hold slack leaves 15 ps, and cells on a
hold path the next slower one where their setup slack allows. Only
when a miss remains does the global router start tracking, so that only
the nets of new or resized cells lose their wires. ``slice-eco-6`` tried
slowing the launching registers as well, which moved other hold paths
through their clock leaves, so registers keep their flavour.
``slice-eco-11`` (``409286d``, four threads, on ``slice-route-4``):

.. list-table::
   :header-rows: 1

   * - Stage view at SS and FF (ps)
     - Start
     - After the swaps
   * - Setup WNS, SS
     - -39.2 (20 endpoints)
     - +2.9
   * - Hold WNS, SS
     - +25.2
     - +9.4
   * - Hold WNS, FF
     - -0.3 (1 endpoint)
     - +2.0

It swapped 281 cells for setup and 209 for hold, rerouted no net and took
4 minutes::

    eco: round 1 reroutes 0 nets
    eco: round 1, 0 nets without wires before routing
    eco: 0 cells added (), 0 resized, 490 swapped to another threshold voltage

Hold at FF stays under the flow's 10 ps margin. The stage buffers only a
hold miss below zero, because a buffer's wires still cost a detailed route
that sweeps the whole slice.

Correlation with sign-off, and RVT for hold
-------------------------------------------

``signoff-slice-eco11`` ran sign-off's slack checks on ``slice-eco-11``.
Setup passed at +12.8 ps, but hold missed by 1.8 ps at FF on an input
(``wr_data[24]`` to ``u_store.beat_data[24]``), where the stage had read
+2.0 ps. The stage had timed the route stage's written constraints, whose
port budgets carry the flow's clock arrival, so it now reads the sign-off
constraints of the functional mode over the annotated wires, and its start
matches sign-off: -31.6 ps setup against -33.9 ps, -0.3 ps hold at FF
against -0.3 ps (``slice-eco-13``). The input still missed by 1.7 ps in
sign-off (``signoff-slice-eco13``). Its three buffers were LVT, and the flow
places only LVT and SLVT, so no slower flavour existed. The ECO variant now
lists RVT as well (``ASAP7_USE_VT`` for the ``eco`` variant in
``flow/slice/slice.mk``), and the stage reads the RVT cells into the
database. ``slice-eco-16`` then passed sign-off's slack checks on
``slice-route-4`` with swaps alone (``signoff-slice-eco16``)::

    figures: period_ns=0.941 setup_slack_ns=0.008357 hold_slack_ns=0.010033

On ``slice-route-5`` the first try (``slice-eco-17``) swapped 1,740 cells
for hold and left hold at -16.3 ps at SS: a path's pins include its
launching clock's tree, and the tree's buffers had been swapped. With the
clock cells kept out, ``slice-eco-18`` (``51bc4e6``, eight
threads) took 2.7 minutes:

.. list-table::
   :header-rows: 1

   * - Stage view (ps)
     - Start
     - After the swaps
   * - Setup WNS, SS
     - -28.7 (38 endpoints)
     - +15.1
   * - Hold WNS, SS
     - +24.8
     - +24.8
   * - Hold WNS, FF
     - +2.5
     - +5.3

It swapped 358 cells and rerouted no net.

Fourth whole run
----------------

``signoff-slice-4`` (``2ac89a4``, eight jobs, with ``--record``) signed off
every check of the ECO'd slice of ``slice-route-5`` but ir::

    PASS  slack        36 of 36 items passed, 565 s
    PASS  drc          3 of 3 items passed, 982 s
    PASS  lvs          7 of 7 items passed, 351 s
    FAIL  ir           1 of 2 items passed, 1093 s
            fail drop/VSS: 1.6373 % (at most 1), 11.5 mV at u_store.beat_data[3]$_DFF_P_ (3.969, 35.1)
    figures: ... setup_slack_ns=0.015416 hold_slack_ns=0.0053 ...
    SIGNOFF FAIL pwt_slice (not signed off): 27 passed; failed: ir

VDD now passes (0.67%, worst at a clock leaf buffer). The VSS miss sits on
a rail segment at the west edge, x = 1.1 to 4 um at y = 35.1 um, whose
cells all read the same 11.5 mV, so the segment is fed from far away: the
west line memory's halo cuts it off from the core straps, as the four
pairs cut off elsewhere. ``slice-route-4``'s placement put 4.3 mV there,
this one's more current. The fix is a strap pair at the west edge beside
each memory, with a new routing, and the study's method should then cover
every rail end rather than the worst four.

Routing an ECO without sweeping the slice
-----------------------------------------

Buffers still need new wires, and the router sweeps the whole slice in each
pass however few nets changed. ``eco-route-1`` (``flow/eco_route/``, on a
copy of ``slice-route-4``'s final database) tried the route that keeps
every other wire fixed: in a scratch session built from the DEF, every
held net becomes a special net with its routed shapes as typed special
wires, only the changed nets are routed, and their wiring is spliced back
into the DEF, which is read into a new database. The test put 28
``BUFx2_ASAP7_75t_L`` on 28 nets spread over the slice, leaving 56 nets to
route. The first short pass stopped at 7 faults, each between a new net
and a held wire over a new buffer's pin. Those five held nets joined the
route, and the second pass went from 98 to 0 faults in three iterations.
The whole step took 12 min 10 s at four threads, against about two hours
for a routing of the slice, and repeated byte for byte. Every one of the
33,041 other nets kept its wiring exactly, compared both as decoded
database wires and as DEF text. Not done: timing of the result, and a DRC
of the whole die (a windowed metal and via deck around the new wires found
only rule types that the original routing already has). The scripts are
committed but not yet part of the flow.

Rails along the memory halos
----------------------------

The VSS miss of ``signoff-slice-4`` sat on the rail at y = 35.1 um, the last
row under the west line memory. The memory grid's halo of 2 um put the core
grid's cut exactly on that rail, so the core M5 straps at x = 1.38, 12.18 and
16.6 um ended one rail short (at y = 34.58 um) and the rail's first via was
at x = 22.98 um. A scan of every M2 rail segment for its farthest point from
a via to M3 found three such rails, one at each memory edge that lies on a
row boundary::

    RAIL gap 21.90 um VSS x 1.08-82.08 y 123.12 vias 6
    RAIL gap 21.90 um VSS x 1.08-82.08 y 35.1 vias 6
    RAIL gap 11.10 um VSS x 1.08-82.08 y 173.34 vias 8

``ir-study-2`` rebuilt only the grid on ``slice-eco-18``'s layout and ran the
sign-off drop analysis with the powers of ``signoff-slice-4`` (scratch
scripts, not committed). Its baseline repeated sign-off's figure exactly.
A cut 1.8 um from the memories connected every rail:

.. list-table::
   :header-rows: 1

   * - Grid
     - Farthest rail point from a via
     - VSS drop
     - VDD drop
   * - halo 2 um (``signoff-slice-4``'s grid)
     - 21.9 um
     - 11.46 mV (1.64%)
     - 4.67 mV (0.67%)
   * - halo 1.8 um
     - 5.4 um
     - 4.57 mV (0.65%)
     - 4.67 mV (0.67%)
   * - halo 2 um with the rail patch (``ir-study-3``)
     - 9.2 um
     - 5.60 mV (0.80%)
     - 4.67 mV (0.67%)

The slice was placed again with the 1.8 um cut (``slice-route-6``,
``runs/slice_route.rst``), and global routing then overflowed in the corner
under the west address memories and stopped. The grid of ``slice-route-5``
therefore stays, with its placement and routing, and the ECO stage joins the
three rails to the grid on the routed slice (``flow/slice/rail_vias.py``).
Each core strap that ends within a micron of such a rail is carried on to it
with a copy of its last via stack, and an M3 jumper with a via at each end
ties the rail to the next rail of its net, which the straps reach, wherever
three M3 tracks are free with 50 nm to spare. On ``slice-eco-18``'s layout
it carried 5 of 16 straps and placed 14 jumpers::

    rail vias: VSS rail at y = 173.34 um joined to y = 172.8 um by 4 jumpers at x = 2.91, 6.92, 61.83, 79.99 um
    rail vias: VSS rail at y = 123.12 um joined to y = 123.66 um by 4 jumpers at x = 4.39, 15.13, 73.64, 80.89 um
    rail vias: VSS rail at y = 35.1 um joined to y = 34.56 um by 6 jumpers at x = 4.42, 36.80, 39.80, 48.16, 67.22, 80.01 um

The signal wiring left no room on the rail at y = 35.1 um between x = 4.4
and 22.98 um, where the worst drop now sits (5.60 mV at
``clkbuf_leaf_82_core_clk_regs``, x = 12.91 um).

Fifth and sixth whole runs
--------------------------

``slice-eco-19`` (``266c20f``) repeated ``slice-eco-18``'s 358 swaps on
``slice-route-5`` and then patched the rails. ``signoff-slice-5`` (eight
jobs, with ``--record``) passed ir, but the placement check failed seven
flops that lay under the first patch's three-cut jumper vias::

    fail legal: check_placement: blocked layers (7): u_store.beat_data[12]$_DFF_P_, u_store.beat_data[170]$_DFF_P_ and 5 more

Cells with M2 shapes of their own (117 types, the flops among them) may not
lie under a supply shape on M2 other than the rails. The jumpers now take one
M3 track and the kit's single-cut via, and keep off such cells. That found
29 places, 12 on the rail at y = 35.1 um, among them x = 1.20, 7.03, 10.45
and 14.91 um where the first patch had found none (``ir-study-4``, 0.65%).
``slice-eco-20`` (``28648d5``) rebuilt the ECO'd slice with it, and
``signoff-slice-6`` (six jobs, with ``--record``) signed it off::

    PASS  placement    4 of 4 items passed, 114 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1193 s
    figures: ... setup_slack_ns=0.015418 hold_slack_ns=0.0053 ...
    SIGNOFF PASS pwt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both rails now peak at the same clock leaf buffer, 4.67 mV on VDD (0.67%)
and 4.57 mV on VSS (0.65%), against 1%. The run took 21 minutes.
