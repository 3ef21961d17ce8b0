Larawag-PWT ordering change
===========================

The late ordering change lets a write that was retried three times and is then
found by a snoop go out again with the ordering flag, ``xmit_header[11]`` of
the slice and ``tx_header[11]`` at the top, with its retry count back at 0.
The behaviour is specified in the Larawag-PWT interface and the Larawag-PWT
specification, each under Ordering flag (late change). The change is made on
the closed databases, so the frozen RTL and flow still rebuild the frozen
design.

The figures below are those of release 1.0's closed databases. On the closed
slice of the mended design the stage adds 970 cells before its route and 3
slew buffers after it, sweeps one, the tie on ``xmit_header[11]``, and
strengthens 313 old drivers in place (``slice-order-11`` and
``slice-order-12``); its sign-off counts 973 cells added, 1 removed, 335
resized and 0 moved (``signoff-slice-eco-10``). The top's stage swaps 3
cells to another threshold voltage (``top-order-7``).

Slice
-----

You rebuild the changed slice with ``make slice-order``. The stage starts from
the closed slice (the eco variant's final database), synthesizes the patched
RTL with the frozen slice's script and settings, and writes the order variant
of the slice flow: ``1_2_yosys.v``, ``6_final.odb``, ``.spef``, ``.v``,
``.def`` and ``.gds``. ``make slice-order-views`` then writes its Liberty
views and abstract for the top into ``build/slice/views_order``. Only new
cells move, and every other cell keeps its place. Every net is then routed
again in detail: a net whose pins stand as they stood in the closed slice's
global route follows that route's guides, and the other nets follow a
global route of their own. The detailed router moves only nets that have
guides, and the closed slice's database keeps none, so with its wires held
a fault beside them could stay through every pass.

The patch follows the two syntheses register by register. Each of the 256
attempt count registers (two bits for each of the 128 tags) keeps its old
next-state logic and gains one AND2 gate with the inverse of its tag's
flagged send, or takes a copy of its new cone where no such gate will do. The
four staging slots' flags and the header bit are new registers, and the tie
cell that held ``xmit_header[11]`` at 0 goes. Each function that the patch
takes from the database is proved equal to the new netlist's before the
database is edited.

Where a net of the closed slice gains four or more new loads, the new loads
hang on a buffer of their own beside the net's driver, so that the old loads
keep their timing. The copied select of the tags' marks reads the tag decode
straight from the capture registers, and without these buffers
``capture_tag[0]`` and its inverter carried 64 new loads each. Each new cell
is placed between the mean of its inputs and the mean of its loads, and the
resizer then repairs the new logic alone, to a fanout of 12 and 35% under
the slew limit, over the closed slice's extracted wires. A scan hop whose
register output is rerouted can lose the wire delay that held it, so each
scan input that then misses the hold margin gets a buffer in front of it
before routing.

No cell of the closed slice moves. An old net that gains new loads is
rerouted, and its driver, if of size x1, is strengthened where it stands:
to size x2 where the wider cell fits at its own origin with the placement
padding kept to its neighbour, and otherwise to the next faster threshold
voltage of the same cell, whose footprint and pins are the same. After the
route, each net whose routed wire reads over 304 ps at SS (the limit less
5%) gets a new buffer beside its driver that takes all its loads, and the
nets that changed are routed again, globally and then in detail among the
other nets' wires. The routed,
filled database then takes threshold voltage swaps where setup or hold
misses.

The changes of the signed-off run (``slice-order-6``), from its change
report and the sign-off's frozen check (``signoff-slice-eco-6``). A clean
checkout rebuilds that run exactly: the release build's ordering stage
(``slice-order-8`` in ``make-signoff-4``) gave the same router counts,
changes and figures, and its sign-off (``signoff-slice-eco-8``) the same
frozen counts, setup +10.5 ps, hold +4.8 ps and a drop of 0.67%:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Change
     - Count
     - Run
   * - Cells added by the patch: AND2x2 272, OR4x1 130, INVx1 120, AO21x1 99,
       AND3x1 90, OR3x1 44, NAND2x1 32, NOR2x1 23, OA211x2 15, AOI21x1 15,
       OR2x2 10, AO221x1 6, OAI21x1 6, SDFHx1 5, OA21x2 4, OAI22x1 4, one
       each of AO22x1, NAND3x1, OR5x1, OA31x2 and BUFx2
     - 880
     - ``slice-order-6``
   * - Buffers for the new loads of old nets (BUFx4f, SLVT)
     - 41
     - ``slice-order-6``
   * - Buffers of the new logic's repair (BUFx2 27, BUFx6f 5, BUFx3 1)
     - 33
     - ``slice-order-6``
   * - Hold buffers in front of rerouted scan inputs (BUFx2, RVT)
     - 5
     - ``slice-order-6``
   * - Buffers for the routed slew misses (BUFx4f, SLVT)
     - 6
     - ``slice-order-6``
   * - Cells removed: the tie on ``xmit_header[11]`` and one OA21x2 left
       without a load
     - 2
     - ``slice-order-6``
   * - Old drivers strengthened in place: 78 to size x2 (INVx2 37, AND3x2
       15, NOR2x2 11, AND4x2 6 and others), 224 to a faster threshold
       voltage (AOI21x1 128, INVx1 43 and others)
     - 302
     - ``slice-order-6``
   * - Threshold voltage swaps on the routed, filled database (134 for
       setup, 39 for hold), footprints unchanged
     - 173
     - ``slice-order-6``
   * - Spare cells used
     - 0
     - ``slice-order-6``
   * - Nets routed in the first route (976 existing nets whose pins
       changed and 958 new ones) and again after the slew buffers
     - 1,934 and 12
     - ``slice-order-6``
   * - Nets rerouted in all, as the frozen check counts them (the nets
       above and held nets that the router moved out of a new wire's way)
     - 3,313
     - ``signoff-slice-eco-6``
   * - As the frozen check counts them: cells added, removed, of the
       closed slice with another cell (strengthened or swapped), moved
     - 965, 2, 388, 0
     - ``signoff-slice-eco-6``

The new registers are scan registers. Each hangs on the clock leaf nearest to
it under its own clock gate and follows the nearest scan register of that
leaf in its chain, so the chains hold 1,611, 1,615, 1,612 and 1,608 registers.

Timing in the functional mode, with the extracted wires of each database
(the changed slice before routing with placement estimates for its new and
touched nets):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Closed slice (ps)
     - Changed slice, before routing (ps)
     - Changed slice, final (ps)
   * - SS setup
     - +15.1
     - +15.2
     - +10.5
   * - SS hold
     - +24.8
     - +24.7
     - +23.5
   * - FF setup
     - +165.9
     - +166.0
     - +166.4
   * - FF hold
     - +5.3
     - +1.5
     - +4.8

The closed slice's figures are from the stage's timing of the closed slice,
those before routing from the edit's report after legalization, and the
final ones from the stage's timing of its result, all in ``slice-order-6``;
sign-off's slack check reads the same (+10.5 ps setup, +4.8 ps hold,
``signoff-slice-eco-6``). The worst FF hold path is a scan hop of the closed
slice with no gate on it.

Sign-off of the changed slice gives ``SIGNOFF PASS pwt_slice_eco``
(``signoff-slice-eco-6``), with the frozen check (outline, ports, pins and
their order, placement and clock tree as the closed slice's, the exceptions
listed in the configuration) and equivalence with the patched RTL's
synthesis. It took six runs on closed slices. The first two left 74 slew
pins over 320 ps on the nets behind the new loads' buffers
(``slice-order-2``, ``signoff-slice-eco-1``); buffers beside the drivers
and a tighter repair left 19 on old nets whose x1 drivers the stage held
(``slice-order-3``, ``signoff-slice-eco-2``); sizing those drivers and
letting them move left one, but moved 98 cells of the closed slice
(``slice-order-4``, ``signoff-slice-eco-3``); strengthening them in place
kept every cell where it was and left seven on routed wires
(``slice-order-5``, ``signoff-slice-eco-4``); and the routed slew buffers
took those away (``slice-order-6``). The Slice ordering ECO run record has
each run's lines.

Top
---

``make top-order`` times the closed top (``top-eco-14``) again against the
changed slice's views and the patched constraints, which no longer hold
``u_slice*/xmit_header[11]`` at 0, and repairs only where a path needs it.
On the views of the signed-off slice (``top-order-4``, on ``slice-order-6``'s
views) no path needed it: the stage added, removed, resized and swapped no
cell and rerouted no net, and its netlist and DEF are identical to those of
its run on the earlier slice's views (``top-order-3``). The frozen check of
the top's sign-off starts from the top's routed base, before the closed
top's own ECO rounds, and counts those rounds: 755 cells added, 0 removed,
873 resized, 0 moved and 1,229 nets rerouted (``signoff-top-eco-4``), the
same as the closed top's, since the ordering stage changed none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed top (ps)
     - Changed top (ps)
   * - SS setup, flow
     - +13.3
     - +13.3
   * - SS hold, flow
     - +37.1
     - +37.1
   * - FF hold, flow
     - +28.1
     - +28.1
   * - SS setup, sign-off
     - +12.7
     - +12.7
   * - Hold, sign-off
     - +28.1
     - +28.1

The release build (``make-signoff-4``, a clean checkout of ``cd16999``)
builds a top of its own, whose ECO splits six long clock leaves
(``top-eco-18``). Its ordering stage (``top-order-6``) again needed no
repair: 0 cells added, resized or swapped, 0 nets rerouted, setup +15.2 ps
and hold at FF +24.2 ps before and after. Its sign-off
(``signoff-top-eco-6``) gives ``SIGNOFF PASS pwt_top_eco`` with the frozen
check and equivalence passing and setup +15.2 ps, hold +24.2 ps, as the
closed top's ``signoff-top-12``; the frozen check counts that top's own
ECO rounds from its routed base: 583 cells added, 0 removed, 547 resized,
0 moved and 935 nets rerouted. Flat timing across both changed levels
passes with setup +10.5 ps and hold +6.4 ps, and the clock reaches its
latest sink at 577.3 ps with 78.4 ps of skew inside each slice and
86.7 ps across the hierarchy (``flat-order-3``).

The table above gives the earlier recorded top. Its flow figures are the ECO stage's own (``top-eco-14`` and
``top-order-4``), whose setup includes the flow's 60 ps margin at the slice
clock pins; the sign-off's are ``signoff-top-9`` and ``signoff-top-eco-4``, which gives
``SIGNOFF PASS pwt_top_eco`` with its frozen check (outline, ports, pins and
their order as the frozen top's) and equivalence with the patched RTL.
Flat timing across both changed levels passes with setup +10.5 ps and hold
+6.4 ps, and the clock reaches its latest sink at 569.8 ps with 78.4 ps of
skew inside each slice and 80.9 ps across the hierarchy (``flat-order-1``).
