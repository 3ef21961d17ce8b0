Slice ordering ECO
==================

``make slice-order`` takes the late ordering change into the closed slice
(see the Larawag-PWT specification, Ordering flag (late change)), and
``make slice-order-views`` writes the changed slice's views for the top. Its
second run, ``slice-order-2``, starts from the closed slice itself, the eco variant's
final database of ``slice-eco-20`` that ``signoff-slice-6`` signed off, with
the frozen synthesis of the base variant. It used six threads and was run as::

    make -o build/eco/src/applied slice-order

The ``-o`` keeps the patched copy of the sources as it stood, since an
unrelated edit to the top's constraints would otherwise have made the copy
and the patched synthesis again. The slice's constraints in the copy are
unchanged.

Run ``slice-order-2``
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ``order-timing-closed-2``
     - The closed slice timed in the functional mode: SS setup +15.1 ps, FF
       hold +5.3 ps, as in ``order-timing-closed-1``.
   * - ``order-edit-3``
     - The patch on the closed slice, with the new loads split off and the
       new placement (below), timed over placement estimates: the new slot
       flags meet setup at SS by +420.5 ps, and the slice's worst setup path
       is the closed slice's own (+15.2 ps). Hold at FF reads -13.3 ps on
       four scan hops whose register outputs are rerouted. 5.0 minutes.
   * - ``order-edit-4``
     - The resizer's hold repair on those hops stops with RSZ-3009, since
       each hop's net has other loads that are dont_touch. No database.
   * - ``order-edit-5``
     - A buffer of the stage's own in front of each of the five scan inputs
       under the hold margin: FF hold +1.5 ps on the estimate, on a path
       that no net of the change touches, and SS hold +24.7 ps. 4.2
       minutes.
   * - ``order-route-9``
     - Global routing in incremental mode gave the new nets no guide, since
       it routes only nets whose pins move while it tracks the block. No
       database.
   * - ``order-route-10``
     - One global route around the held wires (7 s), then OpenROAD's
       detailed_route: 0 violations and no antenna violation after eight
       iterations, in 151 minutes and 16.1 GB (see Routing).
   * - ``order-finish-4``
     - Fill, extraction as the final report makes it, swaps, final report
       and GDS: SS setup -26.0 ps on 38 endpoints as routed, +14.8 ps after
       238 swaps to a faster threshold voltage and 43 to a slower one. 9.5
       minutes.
   * - ``order-timing-2``
     - The final database timed on the final report's SPEF: the same four
       figures as the swap step's own view (see Timing).
   * - ``signoff-slice-eco-1``
     - ``signoff run signoff/pwt_slice_eco.toml -j6 --record --out
       build/order/signoff-slice-eco-1``, 25 minutes: SIGNOFF FAIL, 28
       checks pass and electrical fails on slew (see Slew). Equivalence
       passes, and the frozen check passes from the closed slice with the
       two swept cells and five new registers under ``except``: 926 cells
       added, 2 removed, 223 resized, none moved, 3,008 nets rerouted. Its
       slack check reads +14.8 ps of setup and +5.1 ps of hold.
   * - ``order-views-1``
     - ``make -o build/eco/src/applied slice-order-views``: slow, fast and
       typical Liberty views and the abstract in ``build/slice/views_order``,
       one session a corner, 3.2 minutes. The abstract equals the closed
       slice's.

Setup
~~~~~

The setup miss of ``slice-order-1`` came from loading, not from the depth
of the copied select. The patch reads the tags' decode straight from the
capture registers, so ``u_transmit.capture_tag[0]`` and its inverter
``_32185_`` each gained 64 new loads, on top of 3 and 14 old ones. At SS
their outputs slewed at 647 and 567 ps, and the first three stages of the
path took 797 ps::

    67   98.4  647.3  275.9  570.6 ^ u_transmit.capture_tag[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    78  114.2  566.9  262.4  833.0 v _32185_/Y (INVx3_ASAP7_75t_SL)
     1    8.1  103.3  258.4 1091.4 v order_387/Y (OR4x1_ASAP7_75t_SL)

The stage now gives the new loads of every net of the closed slice that
gains four or more of them a ``BUFx4f_ASAP7_75t_SL`` of their own (41 nets),
so the old loads keep their timing. Each new cell is placed at the mean of
two points, the mean of its inputs and the mean of its loads, so that a cone
spreads along its path toward its register. The resizer then repairs the new
logic over the closed slice's SPEF, with the touched nets left to the
placement estimate and every old cell and net dont_touch. It found nothing
left to repair on the new paths and resized one new gate for slew. Over
estimates, the same path reads::

     4    3.8   41.2   75.5  361.0 ^ u_transmit.capture_tag[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    15    9.2   34.3   26.9  387.9 v _32185_/Y (INVx3_ASAP7_75t_L)
    64   34.9   68.6   54.3  442.2 v order_split_16/Y (BUFx4f_ASAP7_75t_SL)
    ...
                             420.5   slack (MET)

Hold
~~~~

A register whose output net gains a load is rerouted, and a scan hop on such
a net loses the wire that held it. Four hops read up to -13.3 ps at FF on the
estimate (``u_tag_state.snoop_wait_tags[106]`` to ``u_tag_state.state[290]``),
and no gate lies on them for a threshold voltage swap. Before routing, the
stage puts a ``BUFx2_ASAP7_75t_R`` in front of each scan input under the
flow's hold margin (10 ps) on a touched net: five buffers. The worst of those
hops then reads +3.0 ps on the estimate, which routing only improves. After
routing, the swaps read an extraction of the filled database made as the
final report makes it (the obstructions deleted, in a session loaded as the
final report is), so that they see the wires that sign-off sees.

Routing
~~~~~~~

The edit drops the wires of 869 nets and leaves 1,794 nets without wires,
the hold buffers' nets among them. One global route of the whole slice gives
them guides around the held wires, and detailed_route keeps every existing
wire through its first three iterations, then may reroute a held net where
a fault remains. Each of the first four iterations sweeps the whole slice:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Time
   * - 0
     - 9,166
     - 34 min
   * - 1
     - 2,182
     - 38 min
   * - 2
     - 2,000
     - 33 min
   * - 3
     - 118
     - 28 min
   * - 4
     - 2
     - 6 min
   * - 5 to 7
     - 1, 1, 0
     - 11 min

The first three iterations route only the nets without wires around held
wires that they may not move, so most of the faults that they leave lie
between a new wire and a held one. They gain little after the first, and
they take 105 of the 151 minutes. The router peaked at 15.7 GB (16.1 GB
for the session) on six threads, beside the top's flow. The route therefore
meets its memory limit but takes twice the 75 minutes that were planned.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Closed slice (ps)
     - Before routing, estimated (ps)
     - Routed, before swaps (ps)
     - Final (ps)
   * - SS setup
     - +15.1
     - +15.2
     - -26.0 (38 endpoints)
     - +14.8
   * - SS hold
     - +24.8
     - +24.7
     - +23.9
     - +23.9
   * - FF setup
     - +165.9
     - +166.0
     - +166.0
     - +166.0
   * - FF hold
     - +5.3
     - +1.5
     - +5.1
     - +5.1

The columns are ``order-timing-closed-2``, ``order-edit-5``, the swap step of
``order-finish-4`` and ``order-timing-2``. The swap step now reads the same
figures as the final report's SPEF, so the swaps see what the final timing
sees. The worst FF hold path is
a scan hop of the closed slice that no gate lies on::

    Startpoint: u_transmit.slot_second_data[398]$_DFFE_PP_
    Endpoint: u_tag_state.attempt[56]$_SDFFE_PP0P_
                                   5.1   slack (MET)

The stage buffers such hops only where the change reroutes their net, so
this one keeps the closed slice's margin, and the 8 ps that flat timing at the
top wants is not met on it (19 paths stay under 10 ps at FF, none under 0).

Slew
~~~~

The stage's reports do not count slew after routing, and sign-off's
electrical check fails on the routed result (``signoff-slice-eco-1``)::

    fail slew/func/SS: 74 pins over; worst _46484_/A 0.4282 ns (at most 0.32), _46469_/A 0.4281 ns (at most 0.32)
    fail slew/func/TT: 16 pins over; worst order_454/D 0.3341 ns (at most 0.32), order_457/D 0.334 ns (at most 0.32)
    fail slew/func/FF: 12 pins over; worst order_454/D 0.3329 ns (at most 0.32), order_457/D 0.3328 ns (at most 0.32)

``order_454/D`` hangs on ``order_split_net_12``, where one ``BUFx4f`` drives
the 64 new loads of ``capture_tag[0]``, and ``_46484_`` and ``_46469_`` are old
loads of ``_12455_``, whose ``INVx1`` now also drives a split buffer over a
rerouted wire. Before routing, the placement estimate gave the 64-load net
34.9 fF and the resizer found a single slew miss, so it built no tree. The
split buffers need their loads in groups near each other and a slew target
that allows for the routed wire, and the change then needs another route.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Timing of the closed slice
     - 1.9 min
   * - Patch (with three Yosys proofs), edit, repair and legalization
     - 4.2 min
   * - Global and detailed routing
     - 151 min
   * - Fill, extraction, swaps, final report and GDS
     - 9.5 min
   * - Timing of the result
     - about 2 min
   * - Sign-off
     - 25 min
   * - Views for the top
     - 3.2 min

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

The scan shift of the four chains was not run on this database, and the
scan paths of the new registers and hold buffers are timed in the shift mode
only by sign-off's slack check. The top has not taken the new views.

First trial on a copy (``slice-order-1``)
-----------------------------------------

The stage was first proved on a copy of the closed slice of ``slice-eco-18`` in
``build/order_src``, with ``ORDER_SOURCE=build/order_src`` and
``ORDER_FROZEN_SYNTH=build/order_src/frozen_1_2_yosys.v`` on the command line.
That run, ``slice-order-1``, used four threads and the flow of the commit that
adds this record, except where a row says otherwise. Its steps ran as the
make targets of ``eco/order.mk``, and after the route and finish scripts were
changed, the later steps ran with ``make -o`` on the edited and routed
databases, whose content the changes do not touch.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ``order-synth-1``
     - The patched slice synthesized with ``flow/common/synth.tcl`` and the
       slice's settings, sources from ``build/eco/src``: 28,589 cells and 6,446
       registers against 28,136 and 6,441, in 88 s.
   * - ``order-synth-frozen-1``
     - The frozen RTL through the same command: bit for bit the frozen
       slice's netlist, so the two syntheses differ only in their sources.
   * - ``order-timing-closed-1``
     - The closed slice timed in the functional mode at SS and FF.
   * - ``order-equiv-1``
     - Equivalence of a first edited netlist fails on 24 of the 256 attempt
       count registers. The patch had picked its fixes by random simulation
       alone, and two functions that differ only in a rare term agreed on
       every pattern.
   * - ``order-equiv-2``
     - With every reused function and root proved by Yosys before the edit,
       equivalence passes on the edited netlist, before routing.
   * - ``order-frozen-1``
     - The frozen check on the edited netlist with placement and clock tree
       kept: 880 cells added, 2 removed, none moved, and the five new
       registers as the clock tree's only change.
   * - ``order-route-4``
     - The ECO router in three bands of 583 nets. The first band routed
       clean in 33 minutes (7.8 GB). In the second, 243 held nets stood in
       the way, and the router passed 14 GB in its second pass. It was
       stopped.
   * - ``order-route-5``, ``order-route-6``
     - The second band again as 250 nets, on the ECO router of commit
       ``6186c6e``: 5 violations left after three passes, 58 minutes, and
       11.2 and 17.3 GB in the eighth iteration of its second and third
       passes. Each pass now stops after seven iterations.
   * - ``order-route-7``, ``order-route-8``
     - The remaining 915 nets in two bands of 458 and 457, the second with
       two passes (``ECO_PASSES=2``) to save time. Every net has a wire, but
       651 violations are left (5, 54 and 592 in bands 2 to 4). The
       clean-up round for their 304 nets was stopped for lack of time, and
       band 4's result went on to the finish steps as it was.
   * - ``order-finish-2``
     - The finish steps on band 4's result, with the extraction for the
       swaps in the finish session.
   * - ``order-equiv-3``, ``order-frozen-2``
     - On ``order-finish-2``: equivalence passes. The frozen check passes
       with its exceptions, but counts 23,282 nets rerouted: extraction
       reorders every net's wire in the database that it runs in, and that
       database was written. The held nets' routes themselves had come
       through the ECO router unchanged.
   * - ``order-finish-3``
     - The finish steps again, with the extraction in a session of its own,
       so that the database written never goes through it.
   * - ``order-frozen-3``
     - ``signoff run signoff/pwt_slice_eco.toml --only frozen,equiv -D
       closed_odb=build/order_src/6_final.odb --out
       build/order/signoff-frozen-3`` on the final database: equivalence
       passes (6 of 6 items, 55 s), and the frozen check passes (7 of 7)
       with the two swept cells and five new registers under ``except``.
       Figures: 880 cells added, 2 removed, 141 resized, none moved, 2,197
       nets rerouted.
   * - ``order-timing-1``
     - The final database of ``order-finish-3`` timed as
       ``order-timing-closed-1``, on the final report's SPEF.
   * - ``order-scan-1``
     - ``make scan-shift-slice`` on the final database with the stage's
       listing (``SCAN_SHIFT_LISTING``, ``CHECKS_WORK=build/order/checks``):
       the traced chains agree with the listing, and all four shift 1,679
       bits (PASS, 524 s)::

           scan_shift:     1    1615          1  PASS
           scan_shift:     2    1612          0  PASS

Patch
~~~~~

The stage dumps the closed database's netlist and compares both syntheses
with it on 65,536 random patterns per signal, register by register. Names
match except for seven response registers that each synthesis kept under the
other's name (``release_set`` and ``retry_set``), which are matched by their
next state. Five registers are new (``u_transmit.slot_order[0..3]`` and
``u_transmit.xmit_header[11]``), and 256 change their next state, all of them
``u_tag_state.attempt``::

    order_patch: 257 changed roots: 256 u_tag_state.attempt[], 1 xmit_header[]
    order_patch: proof 1: 9 reused nets and 3 roots not proved, planning again
    order_patch: proof 3: every root and reused net is proved
    order_patch: 874 cells to add: 272 AND2x2_ASAP7_75t_L, ... 130 OR4x1_ASAP7_75t_L ...

A changed register keeps its old logic and gains an AND2 gate where its new
next state is the old one and a signal of its new cone. Here that signal is
the inverse of the tag's flagged send, so 255 of the 256 registers take one
gate, and one takes a copy of its new cone, whose old gate is swept. The new
cones stop at any net whose function the database already has. A copy of all
257 new cones and the new registers' cones up to registers, ports and
memory pins would have added 2,661 cells, 2,201 without the synthesis
buffers.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The 880 new cells were placed at the mean of their connections and
legalized around the locked rest, at most 7.4 um from their targets. No spare
cell stood within 10 um of a new cell's target, so none was used. The new
registers joined leaves ``clknet_leaf_27`` to ``29`` of the register tree and
``clknet_leaf_3__26532_`` under the header's clock gate. Each is an SDFHx1,
the scan twin that the flow swaps in, and follows the nearest scan register
of its leaf in that register's chain. The chains then hold 1,611, 1,615,
1,612 and 1,608 registers, and the stage writes their listing to the order
variant's ``scan_chains.txt``, as the flow's scan stitch does. Sign-off
compares scan in the functional mode only, with ``scan_enable`` held at 0
under ``[[inserted]]``, so the new scan links need no entry there.

The 1,748 nets without wires lie over most of the slice's tag state, between
y = 80 and 160 um, so each band of the router still saw 6,000 to 8,400 um2
of windows. Most of the run time went into held nets over the new cells'
pins, which the router must rip and route again:

.. list-table::
   :header-rows: 1

   * - Band
     - Nets
     - Held nets routed again
     - Time
     - Peak memory
   * - 1 (``order-route-4``)
     - 583
     - 32
     - 33 min
     - 7.8 GB
   * - 2 (``order-route-6``)
     - 250
     - 106
     - 58 min
     - 17.3 GB
   * - 3 (``order-route-7``)
     - 458
     - 267
     - 80 min
     - 9.0 GB
   * - 4 (``order-route-8``)
     - 457
     - 369
     - 49 min
     - 8.2 GB

The held nets are those that the router listed in a new route's way, 699 in
all. Those listed after a band's last pass were not routed again, and their
violations are among the 651 left. Most of the violations are shorts and
end-of-line keep-outs on M2 and M3 at new cells' pins::

    259 violation type: Short
    226 violation type: Lef58EolKeepOut
     65 violation type: Metal Spacing
     45 violation type: Lef58SpacingEndOfLine
     39 violation type: Lef58CutSpacingTable
     17 violation type: Cut Short

The router kept no band under the 8 GB left to it while the slice and top
flows run: bands 2 and 3 peaked at 17.3 and 9.0 GB.
Smaller bands lower the first iterations' memory but not the late ones'.

Timing
~~~~~~

Both databases were timed in the functional mode with the sign-off
constraints of the patched copy, their own extracted wires and both corners
in one session (``flow/common/order_timing.tcl``). After routing, the finish
step swapped 227 cells to a faster threshold voltage for setup and 8 to a
slower one for hold, with the ECO stage's ``swap_paths``. No cell changed its
footprint.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Closed slice (ps)
     - Finish step, after swaps (ps)
     - Final (ps)
   * - SS setup
     - +15.1
     - -222.8 (8 endpoints)
     - -237.5 (11 endpoints, TNS -1,700.1)
   * - SS hold
     - +24.8
     - +24.4
     - +20.6
   * - FF setup
     - +165.9
     - +173.8
     - +164.4
   * - FF hold
     - +5.3
     - +7.7
     - -2.0 (2 endpoints, TNS -2.8)

The closed slice's column is ``order-timing-closed-1``, the final one
``order-timing-1``. The finish step's own extraction, made from the routed
database in a separate session, reads up to 15 ps better than the final
report's extraction of the filled database, so its swaps left two hold
endpoints at FF. The same swaps made against the final report's kind of
extraction (``order-finish-2``) gave +2.6 ps of hold at FF. Why the two
extractions differ has not been found.

Setup at SS misses on the new slot flags. The worst path runs from
``u_transmit.capture_tag[0]`` through the copied 128-way select of the tags'
marks, nine levels of OR4, AND3 and OR3 gates already in SLVT, into
``u_transmit.slot_order[2]``::

    Startpoint: u_transmit.capture_tag[0]$_DFFE_PP_
    Endpoint: u_transmit.slot_order[2]$_SDFFE_PP0P_
                               -237.5   slack (VIOLATED)

Swaps cannot close it. It needs the select resized and buffered along its
path, or placed closer to the slot registers, in a round that reroutes
those nets.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis of the patched slice
     - 88 s
   * - Patch (with three Yosys proofs), edit and legalization
     - 3.3 min
   * - Routing, four bands
     - 220 min (33, 58, 80 and 49), besides 2 h in stopped attempts
   * - Extraction, swaps and fill
     - 1.5 min after loading
   * - Final report (database, SPEF, netlist, DEF)
     - 3.2 min
   * - GDS
     - under 1 min
   * - Timing reports, each
     - about 2 min

Routing is nearly all of the stage. ``signoff_wall_time`` therefore grows by
about four hours if ``make signoff`` runs the stage as it stands.

Not checked
~~~~~~~~~~~

The routed slice keeps 651 routing violations, and the clean-up round of the
banded route, since replaced, was not tried to the end. Setup at SS misses,
as above. The stage proves each fix and each reused
function, and ``equiv`` proves the whole netlist. The registers that the stage finds unchanged, the seven
renamed ones and the clock gate of ``xmit_header[11]`` are found by
simulation alone, and only ``equiv`` proves them. The scan paths of the five
new registers are not timed in the shift mode. DRC, LVS, antenna, power and drop were not run on the
changed slice. The slice that is closed with the new power grid has not been
through the stage, and neither has the top.

Run ``slice-order-3``
---------------------

The third run took the change into the slice of ``slice-eco-21``, which
the first whole ``make signoff`` run rebuilt (``runs/make_signoff.rst``), as
``make slice-order`` in that run at six threads. Two changes answer the slew
misses of ``signoff-slice-eco-1``:

* each split buffer sits beside the driver of the net that it splits, so that
  the old net gains one pin and little wire;
* the new nets are repaired to a fanout of 12 (``ORDER_MAX_FANOUT``, set for
  that session only) and 35% under the slew limit (``ORDER_SLEW_MARGIN``).

The stage's own lines::

    order: 880 cells added by the patch, 5 of them registers
    order: 41 nets split
    [INFO RSZ-0035] Found 12 fanout violations.
    [INFO RSZ-0038] Inserted 33 buffers in 12 nets.
    order: 5 hold buffers
    order: 1827 nets touched, 869 wires dropped
    order: routed, slow setup: wns -69.5 ps, 48 failing endpoints
    order: 289 cells swapped for setup and 35 for hold
    order: swapped, slow setup: wns 13.4 ps, 0 failing endpoints
    order: swapped, fast hold: wns 5.9 ps, 0 failing endpoints

Detailed routing went 9,373, 2,337, 2,168, 139, 24, 1, 1, 0 violations in
87 minutes; the whole stage took 98 minutes. Its sign-off with ``--record``
(``signoff-slice-eco-2``) passed every check but slew::

    fail slew/func/SS: 19 pins over; worst _46484_/A 0.406 ns (at most 0.32), _46469_/A 0.4059 ns (at most 0.32)
    SIGNOFF OPEN pwt_slice_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

So the new loads' misses are gone (74 pins, up to 428 ps, in
``signoff-slice-eco-1``), but old loads of old nets remain: ``_46484_`` and
``_46469_`` hang on ``_12455_``, whose INVx1 drives them and a split buffer
over a wire that the change rerouted. The stage holds the closed slice's
cells, so it cannot size such a driver up. The other 17 pins were not
listed by the check's summary and were not read one by one. Sizing the
drivers of the rerouted old nets, and routing again (about 90 minutes), is
the next step; this run is the second attempt at the stage's slew, after
``slice-order-2``.

Run ``slice-order-4``
---------------------

The fourth run (``64524a1``, by hand as ``make -o build/eco/src/applied
slice-order`` on the same closed slice) also sizes each x1 driver of the
closed slice whose net gains new loads up to x2, unless it is a register,
latch, clock gate or tie, and lets those cells move with the new ones::

    order: 175 drivers of old nets with new loads sized up
    order: 2023 nets touched, 1065 wires dropped
    order: routed, slow setup: wns -61.4 ps, 10 failing endpoints
    order: 113 cells swapped for setup and 37 for hold
    order: swapped, slow setup: wns 12.9 ps, 0 failing endpoints
    order: swapped, fast hold: wns 5.9 ps, 0 failing endpoints

Detailed routing went 10,090, 2,049, 1,738, 213, 3, 0 violations in 82
minutes; the stage took 91. Its sign-off (``signoff-slice-eco-3``)::

    FAIL  frozen       6 of 7 items passed, 86 s
            fail placement: 98 changes: _26999_ (was 60.156 100.44 R0, is 59.994 101.52 R0), _27029_ (was 54.594 115.02 R0, is 54.54 115.02 R0), ... and 93 more
    OPEN  electrical   11 of 13 items passed, 145 s
            fail slew/func/SS: 1 pins over; worst u_transmit.slot_first_data[459]$_DFFE_PP_/SI 0.3323 ns (at most 0.32)
    SIGNOFF FAIL pwt_slice_eco (not signed off): 27 passed; failed: frozen; open: electrical; ...

The sizing took away every slew miss on the old nets' loads but one scan
input at 332 ps, and setup (+12.9 ps) and hold (+5.9 ps) hold. But 98 of
the sized cells did not fit in place, and the legalizer moved them, which
the slice ECO's frozen placement forbids. The pending list has both misses.
This is the third attempt at the stage's slew.

Run ``slice-order-5``
---------------------

The fifth run (``8f68757``, by hand as ``make -o build/eco/src/applied
slice-order`` on the same closed slice) strengthens the old nets' x1
drivers in place instead: size x2 where the wider cell fits at its own
origin with both placement paddings clear to its east neighbour, and
otherwise the next faster threshold voltage of the same cell, whose pins
are the same, so that only a sized cell's nets lose their wires. After
routing, the drivers of pins over 304 ps (the limit less 5%) take one more
threshold step where they have one. Two trials came first: sizing into any
free gap failed the placement check on 70 drivers (DPL-0011), and with one
site clear on 68; the run with both paddings clear also dropped every
strengthened driver's wires (1,320), which the last change stopped::

    order: 302 drivers of old nets with new loads strengthened in place, 78 sized to x2 and 224 given a faster threshold voltage; 1 left as they were: _32302_
    order: 1934 nets touched, 976 wires dropped
    order: edit done in 2.7 minutes
    order route: 0 routing violations left
    order route: done in 87.6 minutes
    order: routed, slow setup: wns -82.0 ps, 40 failing endpoints
    order: slew pass 1, 37 pins under 304 ps missed, 4 drivers swapped
    order: slew pass 2, 17 pins under 304 ps missed, 0 drivers swapped
    order: 137 cells swapped for setup and 37 for hold
    order: swapped, slow setup: wns 11.4 ps, 0 failing endpoints
    order: swapped, fast hold: wns 5.3 ps, 0 failing endpoints

Detailed routing went 9,867, 2,201, 1,915, 110, 9, 0 violations beside the
detailed routes of a ``make signoff`` run in another work tree (whose top
route the kernel's out-of-memory killer stopped, ``make-signoff-2``). Its
sign-off with ``--record`` (``signoff-slice-eco-4``)::

    FAIL  frozen       7 of 8 items passed, 89 s
            fail pending/placement: nothing fails under the pending row pwt_slice_eco:frozen:placement: remove the row
    OPEN  electrical   11 of 13 items passed, 220 s
            fail slew/func/SS: 7 pins over; worst _48184_/ENA 0.3418 ns (at most 0.32), u_transmit.slot_first_data[459]$_DFFE_PP_/SI 0.3375 ns (at most 0.32)
    SIGNOFF FAIL pwt_slice_eco (not signed off): 27 passed; failed: frozen; open: electrical; ...

The frozen placement holds: no cell of the closed slice moved, and the
only fail is the pending row that no longer has a miss, since removed.
Setup reads +11.4 ps and hold +5.3 ps. Seven pins are over 320 ps, up to
341.8 ps. The routed slew pass had found 37 pins over 304 ps on six nets
driven by cells and on one port's net (``wr_data[51]``, 306.9 ps, under the
limit); it stepped four drivers' threshold voltage, and two others
(``_47766_`` and ``_32172_``) and then ``snoop_wait_tags[18]`` had no faster
one. So 78 drivers at x2 and the threshold steps do less than 175 drivers
at x2 did (``slice-order-4``). This is the fourth attempt at the stage's
slew.

Run ``slice-order-6``
---------------------

The sixth run (the edit and first route are ``slice-order-5``'s, at
``8f68757``; the steps after them ran from a working copy whose flow files
were then committed unchanged as ``df770be``, by hand as ``make -o
build/eco/src/applied -o .../order/5_2_route.odb slice-order``) adds a step
after the first route: each net with a pin over 304 ps at SS on the routed
wires gets a new buffer beside its driver (BUFx4f, SLVT) that takes all its
loads, and the nets that changed are routed again around every other wire.
The routed wires are extracted in a session of their own, as the final
report does; the first trial extracted in the step's own session and wrote
the database after it, and the second route's first pass then counted
1,100,285 violations at 60%, so it was stopped::

    order slew: 37 pins over 304 ps at the routed wires
    order slew: _00574_ (4 loads, driven by u_tag_state.snoop_wait_tags\[18\]$_SDFFE_PP0P_) behind a buffer
    order slew: _07629_ (2 loads, driven by _47766_) behind a buffer
    order slew: _12455_ (7 loads, driven by _32172_) behind a buffer
    order slew: _12558_ (27 loads, driven by _32316_) behind a buffer
    order slew: _00697_ (5 loads, driven by u_tag_state.attempt\[27\]$_SDFFE_PP0P_) behind a buffer
    order slew: wr_data[51] is driven by a port, drives one or is a clock net, and is left
    order slew: _02129_ (2 loads, driven by u_transmit.slot_second_data\[981\]$_DFFE_PP_) behind a buffer
    order slew: 6 buffers inserted
    order slew: buffers placed at most 2.8 um from their drivers
    order route: 12 nets without wires
    order route: 0 routing violations left
    order route: done in 54.2 minutes
    order: slew pass 1, 1 pins under 304 ps missed, 0 drivers swapped
    order: 134 cells swapped for setup and 39 for hold
    order: swapped, slow setup: wns 10.5 ps, 0 failing endpoints
    order: swapped, fast hold: wns 4.8 ps, 0 failing endpoints

The second route went 594, 349, 345, 0 violations; each pass visits the
whole slice, so 12 nets took 54 minutes. The one pin left over 304 ps is
the input buffer of ``wr_data[51]`` at 306.9 ps, under the limit, which the
port's own driver sets. The first sign-off (``signoff-slice-eco-5``) passed
every check and failed only on the pending slew row, which had no miss
left; with that row and the ``order_eco`` row removed, the whole sign-off
with ``--record`` (``signoff-slice-eco-6``, 10 minutes at six jobs)::

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  frozen       7 of 7 items passed, 85 s
    PASS  electrical   13 of 13 items passed, 124 s
    SIGNOFF PASS pwt_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +10.5 ps, hold +4.8 ps, a static drop of 0.67% on VDD and 0.66%
on VSS, and the frozen check's figures: 965 cells added, 2 removed, 388 of
the closed slice with another cell, 0 moved, 3,313 nets rerouted. The own
checks on the changed slice with the top's order variant (``own-order-1``,
``flat-order-1``) are in the Flat timing and Own checks records.

A later ``make top-order`` without ``-o`` on the first route's database
found ``order_route.tcl`` newer than it and began the slice stage again; it
was stopped in the first pass, and its rule had already deleted
``5_2_route.odb``. Every later file of ``slice-order-6`` is as the run wrote
it, and later steps on it name that database as old (``-o``,
``HANDOFF_OLD``).
