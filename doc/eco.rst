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
``.def`` and ``.gds``. Only the new cells move. Every other cell keeps its
place, and every net whose pins did not change keeps its wires, unless it
stood in a new route's way.

The patch follows the two syntheses register by register. Each of the 256
attempt count registers (two bits for each of the 128 tags) keeps its old
next-state logic and gains one AND2 gate with the inverse of its tag's
flagged send, or takes a copy of its new cone where no such gate will do. The
four staging slots' flags and the header bit are new registers, and the tie
cell that held ``xmit_header[11]`` at 0 goes. Each function that the patch
takes from the database is proved equal to the new netlist's before the
database is edited.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Change
     - Count
     - Run
   * - Cells added (880 in all): AND2x2 272, OR4x1 130, INVx1 120, AO21x1 99,
       AND3x1 90, OR3x1 44, NAND2x1 32, NOR2x1 23, OA211x2 15, AOI21x1 15,
       OR2x2 10, AO221x1 6, OAI21x1 6, SDFHx1 5, OA21x2 4, OAI22x1 4, one
       each of AO22x1, NAND3x1, OR5x1, OA31x2 and BUFx2
     - 880
     - ``slice-order-1``
   * - Cells removed: the tie on ``xmit_header[11]`` and one OA21x2 left
       without a load
     - 2
     - ``slice-order-1``
   * - Cells swapped to another threshold voltage after routing (227
       faster for setup, 8 slower for hold), footprints unchanged
     - 235
     - ``slice-order-1``
   * - Spare cells used
     - 0
     - ``slice-order-1``
   * - Nets routed: 869 existing nets whose pins changed and 879 new ones
     - 1,748
     - ``slice-order-1``
   * - Held nets that stood in a new route's way, most of them routed again
     - 699
     - ``slice-order-1``

The new registers are scan registers. Each hangs on the clock leaf nearest to
it under its own clock gate and follows the nearest scan register of that
leaf in its chain, so the chains hold 1,611, 1,615, 1,612 and 1,608 registers.

Timing in the functional mode, with the extracted wires of each database:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Closed slice (ps)
     - Changed slice (ps)
   * - SS setup
     - +15.1
     - -237.5 (11 endpoints)
   * - SS hold
     - +24.8
     - +20.6
   * - FF setup
     - +165.9
     - +164.4
   * - FF hold
     - +5.3
     - -2.0 (2 endpoints)

The closed slice's figures are from ``order-timing-closed-1`` and the changed
slice's from ``order-timing-1``. The changed netlist is equivalent to the
patched RTL's synthesis, and sign-off's frozen check passes with the two
swept cells and the five new registers as its only exceptions
(``order-frozen-3``).

Three faults are still open. Setup at SS misses by 237.5 ps on the four
staging slots' new flags, whose copied 128-way select of the tags' marks is
nine gates deep and already in SLVT. Hold at FF misses by 2.0 ps on two
endpoints, which the stage's own extraction read as met. The routing leaves 651 violations, mostly
shorts and end-of-line keep-outs on M2 and M3 at new cells' pins, which the
router's clean-up round did not get to fix. The Slice ordering ECO run
record gives the details.

These runs were made on a copy of the closed slice of ``slice-eco-18``. The
slice that is closed with the new power grid has not been through the stage
yet, so its figures are pending.

Top
---

The top's ordering change has not been made yet. Its cells, nets and timing
before and after are pending.
