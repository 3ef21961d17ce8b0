Larawag-PWT ordering change
===========================

The late ordering change lets a write that was retried three times and is then
found by a snoop go out again with the ordering flag, ``xmit_header[11]`` of
the slice and ``tx_header[11]`` at the top, with its retry count back at 0.
The behaviour is specified in the Larawag-PWT interface and the Larawag-PWT
specification, each under Ordering flag (late change). The change is made on
the closed databases, so the frozen RTL and flow still rebuild the frozen
design.

Slice
-----

You rebuild the changed slice with ``make slice-order``. The stage starts from
the closed slice (the eco variant's final database), synthesizes the patched
RTL with the frozen slice's script and settings, and writes the order variant
of the slice flow: ``1_2_yosys.v``, ``6_final.odb``, ``.spef``, ``.v``,
``.def`` and ``.gds``. ``make slice-order-views`` then writes its Liberty
views and abstract for the top into ``build/slice/views_order``. Only new
cells move. Every other cell keeps its place, and every net whose pins did
not change keeps its wires, unless the router had to move one out of a new
wire's way.

The patch follows the two syntheses register by register. Each of the 256
attempt count registers (two bits for each of the 128 tags) keeps its old
next-state logic and gains one AND2 gate with the inverse of its tag's
flagged send, or takes a copy of its new cone where no such gate will do. The
four staging slots' flags and the header bit are new registers, and the tie
cell that held ``xmit_header[11]`` at 0 goes. Each function that the patch
takes from the database is proved equal to the new netlist's before the
database is edited.

Where a net of the closed slice gains four or more new loads, the new loads
hang on a buffer of their own, so that the old loads keep their timing. The
copied select of the tags' marks reads the tag decode straight from the
capture registers, and without these buffers ``capture_tag[0]`` and its
inverter carried 64 new loads each. Each new cell is placed between the
mean of its inputs and the mean of its loads, and the resizer then repairs
the new logic alone over the closed slice's extracted wires. A scan hop whose
register output is rerouted can lose the wire delay that held it, so each
scan input that then misses the hold margin gets a buffer in front of it
before routing.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Change
     - Count
     - Run
   * - Cells added by the patch: AND2x2 272, OR4x1 130, INVx1 120, AO21x1 98,
       AND3x1 90, OR3x1 44, NAND2x1 32, NOR2x1 23, OA211x2 15, AOI21x1 15,
       OR2x2 10, AO221x1 6, OAI21x1 6, SDFHx1 5, OA21x2 4, OAI22x1 4, one
       each of AO21x2, AO22x1, NAND3x1, OR5x1, OA31x2 and BUFx2
     - 880
     - ``slice-order-2``
   * - Buffers for the new loads of old nets (BUFx4f)
     - 41
     - ``slice-order-2``
   * - Hold buffers in front of rerouted scan inputs (BUFx2, RVT)
     - 5
     - ``slice-order-2``
   * - Cells removed: the tie on ``xmit_header[11]`` and one OA21x2 left
       without a load
     - 2
     - ``slice-order-2``
   * - New cells resized by the repair (AO21x1 to AO21x2)
     - 1
     - ``slice-order-2``
   * - Cells of another threshold voltage after the routed swaps (238
       swaps for setup, 43 for hold), footprints unchanged
     - 223
     - ``slice-order-2``, ``signoff-slice-eco-1``
   * - Spare cells used
     - 0
     - ``slice-order-2``
   * - Nets routed: 869 existing nets whose pins changed and 925 new ones
     - 1,794
     - ``slice-order-2``
   * - Nets rerouted in all, as the frozen check counts them (the nets
       above and held nets that the router moved out of a new wire's way)
     - 3,008
     - ``signoff-slice-eco-1``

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
     - +15.2 (new slot flags +420.5)
     - +14.8
   * - SS hold
     - +24.8
     - +24.7
     - +23.9
   * - FF setup
     - +165.9
     - +166.0
     - +166.0
   * - FF hold
     - +5.3
     - +1.5
     - +5.1

The closed slice's figures are from ``order-timing-closed-2``, those before
routing from ``order-edit-5`` and the final ones from ``order-timing-2``,
which sign-off's slack check matches (+14.8 ps setup, +5.1 ps hold,
``signoff-slice-eco-1``). The worst setup path before routing is the closed
slice's own (``wr_set[0]`` to ``u_store.beat0_set[0]``). The worst FF hold
path is a scan hop of the closed slice with no gate on it, which keeps its
margin of the closed slice and stays under the 8 ps that flat timing at the
top asks for.

Sign-off of the changed slice (``signoff-slice-eco-1``) passes 28 checks,
equivalence and the frozen check among them, and fails one. The electrical
check finds 74 pins over the 320 ps slew limit at SS (up to 428 ps), on the
nets behind the buffers that take the new loads and on an old net that
drives one of them. Those nets need buffer trees for their routed wires and
another route, so the changed slice is not signed off yet. The Slice
ordering ECO run record gives the details, and the first trial on a copy of
an older closed slice (``slice-order-1``), whose setup missed by 237.5 ps on
the slot flags.

The run on the slice that the first whole ``make signoff`` rebuilt
(``slice-order-3``) puts each split buffer beside the driver of the net that
it splits and repairs the new nets to a fanout of 12 and 35% under the slew
limit. It added the patch's 880 cells, 41 split buffers, 33 fanout buffers
and 5 hold buffers, removed 2 cells, and rerouted 1,827 touched nets (869 of
them with wires dropped). Setup reads +14.9 ps at SS and hold +5.9 ps at FF in
its sign-off (``signoff-slice-eco-2``), which passes every check but slew: 19
pins up to 406 ps, the old loads of old nets whose x1 drivers the stage held
through its repair. The next run (``slice-order-4``) sizes 175 such drivers
up to x2: one slew pin is left (332 ps on a scan input), with setup +12.9 ps
and hold +5.9 ps, but 98 of the sized cells moved in legalization, which the
slice ECO's frozen placement forbids (``signoff-slice-eco-3``). The changed
slice is not signed off.

Top
---

``make top-order`` times the closed top (``top-eco-13``) again against the
changed slice's views and the patched constraints, which no longer hold
``u_slice*/xmit_header[11]`` at 0, and repairs only where a path needs it
(``top-order-2``, on the views of ``slice-order-3``). No path needed it: the
stage swapped the threshold voltage of 3 cells, added, removed and resized
none, and rerouted no net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed top (ps)
     - Changed top (ps)
   * - SS setup
     - +13.3
     - +13.3
   * - SS hold
     - +37.0
     - +37.0
   * - FF hold
     - +28.1
     - +28.1

Both columns are the ECO stage's own figures in the flow's terms
(``top-eco-13`` and ``top-order-2``), whose setup includes the flow's 30 ps
margin at the slice clock pins. Sign-off read +10.8 ps setup and +28.1 ps
hold on the closed top (``signoff-top-8``) and the same on the changed top,
which gives ``SIGNOFF PASS pwt_top_eco`` with its frozen check (outline, ports,
pins and their order as the frozen top's) and equivalence with the patched
RTL (``signoff-top-eco-1``). That run reads the views of ``slice-order-3``,
whose own sign-off is still open on slew, so the change is not signed off at
the slice. On the closed top of ``top-eco-14`` and the views of
``slice-order-4`` the stage changed nothing again (``top-order-3``) and the
changed top signs off (``signoff-top-eco-2``).
