Larawag-PWT integration guide
=============================

``pwt_top`` is a hard block of 428.22 um x 258.12 um on ASAP7. It holds four
copies of the hardened slice ``pwt_slice`` in one row and the top logic in the
strips around them, and it runs ``core_clk`` at 941 ps at SS (0.63 V, 100 C).
You place it with the link on its west side, the fabric on its east side and
the register ring on its north side. The behaviour at the ports is specified in
the Larawag-PWT interface, and the layout inside in the Larawag-PWT
specification, section Floorplan.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Block
     - Outline (um)
     - Layers
     - Pins
   * - ``pwt_top``
     - 428.22 x 258.12
     - Signals on M1 to M7, supply mesh on M8 and M9 over the whole die
     - Signals on all four edges, supply on the M9 straps
   * - ``pwt_slice``
     - 83.16 x 187.65
     - M1 to M6
     - Signals on the north and south edges, supply on the M6 straps

The top uses every layer up to M9 over its whole outline, so no chip wire can
cross the block. The slice has 436 pins on its north edge and 335 on its south
edge, all on M5 and 0.024 um x 0.288 um, and the Larawag-PWT specification,
section Slice ports, gives the edge of each port. The LEF abstracts of both
blocks (see Hand-off views) give every pin's exact position.

Pins and edges
--------------

Every signal pin of the top sits on the edge that faces its partner, so no port
wire has to cross the block.

.. list-table::
   :header-rows: 1
   :widths: 12 36 10 14 28

   * - Edge
     - Ports
     - Pins
     - Layer, size (um)
     - Clock
   * - west
     - ``tx_*``, ``rsp_*``, ``snp_*``
     - 399
     - M4, 0.192 x 0.024
     - ``core_clk``
   * - east
     - ``in_*``, ``cpl_*``
     - 386
     - M4, 0.192 x 0.024
     - ``core_clk``
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_*``, ``test_mode``
     - 60
     - M5, 0.024 x 0.192
     - ``ring_clk`` and ``core_clk``
   * - south
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5, 0.024 x 0.192
     -

``core_clk`` and ``core_rst_n`` are placed at the south-west corner, with their
centres at x = 3.852 um and x = 4.380 um. The ring pins and the test controls
are placed on the north edge west of the slice row, near the ring node, with
``ring_clk`` at x = 16.908 um. The four scan chains of each slice leave the
north edge above that slice.

Drive every input with at least the strength of a ``BUFx2_ASAP7_75t_L``, and
keep the load on every output at or below 3 fF. The block is timed with these
values.

Supplies
--------

The top's supply pins are its M9 straps. ``VDD`` and ``VSS`` run north to south
over the whole die side by side, 1.6 um wide and 0.8 um apart, with a pair
every 12.5 um. Below them the top has an M8 mesh of the same pitch, M7 straps
every 10.8 um, and in the strips and channels M5 and M6 straps and M1 and M2
rails. Over each slice the M7 straps land on the slice's M6 supply pins, and
over each register file a denser grid of its own carries its current.

Connect the chip's supply to the M9 straps from bumps at the points that the
block was signed off with. Each rail has 16 um bumps on a 50 um grid in five
rows, and every bump stands over an M9 strap of its own rail.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - ``VDD``
     - 34.48 + 50 i, i = 0 to 7
     - 29.06 + 50 j, j = 0 to 4
   * - ``VSS``
     - 7.08 + 50 i, i = 0 to 8
     - 29.06 + 50 j, j = 0 to 4

The block's static drop is at most 3% of the supply measured from those
points, 2% in the top and 1% in each slice, so any drop ahead of the bumps
belongs to the chip.

Inside each slice the grid ends on M6:

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 20 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, one rail per row
     - Every cell row.
   * - M5
     - vertical
     - 0.12, pairs 0.072 apart
     - 10.8
     - Over the logic.
   * - M5
     - vertical
     - 0.12, pairs 0.072 apart
     - 2.16
     - Over each memory and its 2 um halo, joined to the memory's M4 supply
       bars and to the M6 straps.
   * - M6
     - horizontal
     - 0.288, pairs 0.096 apart
     - 5.4
     - The whole slice. These straps are the slice's supply pins.

If you place the slice yourself, drop straps onto its M6 pins from M7 with
vias at a cut pitch of 0.078 um, because the kit's rules want V6 cuts at least
45 nm apart. Its 1% drop budget is measured from those pins.

Clocks
------

``core_clk`` enters at the south-west corner. The block builds its own trunk on
M6 along the south strip, with taps on M7 to each slice's clock pin and to the
strips, and each slice builds its own tree from its clock pin, which is on M5
at the middle of its south edge (centre x = 42.012 um). Balance the chip's
clock to the block's ``core_clk`` pin. The block's own limits, at SS from that
pin, are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Limit
     - Value
   * - Insertion delay to every flop and macro
     - 595 ps
   * - Skew within a slice
     - 80 ps
   * - Skew across the hierarchy
     - 100 ps

Measured flat at SS with extracted parasitics on the closed block as
``make signoff`` builds it (the top of ``top-eco-21`` with the slice of
``slice-eco-26``, run ``flat-final-10`` in ``make-signoff-7``), the tree
gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Insertion delay, clock pin to the latest flop or macro
     - 583.8 ps
     - 595 ps
   * - Trunk and tap, clock pin to each slice's clock pin
     - 287.8 to 292.8 ps
     -
   * - Slice clock pin to the slice's latest flop or macro
     - 286.2 to 286.4 ps
     -
   * - Reserve left under the insertion limit
     - 11.2 ps
     -
   * - Skew inside each slice
     - 78.9 ps
     - 80 ps
   * - Skew across the hierarchy
     - 88.6 ps
     - 100 ps

The block's 31,370 sinks lie 495.3 to 583.8 ps after its clock pin; the
latest is a top flop (``u_merge.request[2]``). The top's ECO puts a BUFx12f
at each slice clock pin with two, two, one and one delay buffers ahead of
it, which brings the four pins to within 4.9 ps of each other. The block's Liberty view is written
with the tree propagated, so its clock-to-output arcs include the insertion.

``ring_clk`` runs at 10 ns, asynchronous to ``core_clk``, and has a small tree
of its own near the north pins. In scan shift both clocks run at 10 ns.

Resets and start-up
-------------------

Each clock domain has its own reset, ``core_rst_n`` and ``ring_rst_n``, both
active low, and each is asserted asynchronously. ``core_rst_n`` is released
through a two-stage synchronizer. ``ring_rst_n`` must be released
synchronously to ``ring_clk``, within the 4.5 ns budget of the ring inputs,
because the ring node takes a frame in the first ``ring_clk`` cycle that
begins with ``ring_rst_n`` high and one register times the release. Every register past the synchronizers resets
synchronously, because no ASAP7 scan flop has an asynchronous reset, so keep
both clocks running while a reset is low. Hold ``scan_enable`` and
``test_mode`` at 0 in functional operation, since ``test_mode`` bypasses both
synchronizers.

Start the block in this order:

#. With ``core_rst_n`` and the link's reset held low, release ``ring_rst_n``
   and write ``BACKOFF0`` to ``BACKOFF3`` and ``TX_CREDITS`` over the ring.
#. Release ``core_rst_n`` and the link's reset together.
#. Wait for ``in_ready`` and ``snp_ready``, or for bit 0 of ``STATUS``. They
   rise within 64 ``core_clk`` cycles plus 16 ``ring_clk`` cycles of the end
   of the core reset.

The link's tag and credit state must always be reset together with the core,
because a stale answer would otherwise match a reused tag. To change
``TX_CREDITS`` later, write it and then reset the core and the link together.
A ring reset alone leaves traffic running and keeps the credit count. The
specification, section Resets, and the interface, section Resets, give the
behaviour of each reset in full.

Edge budgets
------------

Every port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The numbers are the top's sign-off limits and stand in
its constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Outside the block
     - Inside the block
     - Clock
   * - West edge
     - 330 ps
     - 583 ps
     - ``core_clk``, 941 ps
   * - East edge
     - 470 ps
     - 443 ps
     - ``core_clk``, 941 ps
   * - ``ring_in_*``, ``ring_out_*``, the release of ``ring_rst_n``
     - 4.5 ns
     - 5.47 ns
     - ``ring_clk``, 10 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 17, ``scan_enable``,
       ``test_mode``
     - 35% of the period
     - the rest
     - ``core_clk``
   * - ``scan_in[18]``, ``scan_out[18]``
     - 35% of the period
     - the rest
     - ``ring_clk``

The inside share is the period less the outside share and the 28 ps setup
uncertainty. The chip must meet the following:

* An input must arrive within the outside share after the block's mean clock
  arrival, counting the chip's clock to output, wire and clock skew to the
  block.
* An output must be captured by the chip within the outside share, counting
  wire, setup and skew.
* The minimum delay is 0 on every port, so the chip must hold an input until
  the block's mean clock arrival and must not need an output held after it.
* In scan shift both clocks run at 10 ns, and the west and east edges keep the
  budgets above.

The two clocks are asynchronous, and every path between them ends in a
two-stage synchronizer or in data held stable from request to acknowledge.
Those paths and the wire from ``core_rst_n`` are bound to
one ``core_clk`` period (941 ps in the functional mode), without clock latency
and with no hold check.

Partition budgets
-----------------

Every top path to or from a slice pin runs from a register in a strip to a
register in the slice in one cycle. The slice is built once for all four
places, so its single constraint set holds for the worst hop, about 410 um from
the south pins of slice 3 to the merge in the west strip. The slice's
constraints state the budget as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Constraint
   * - Every slice port except ``core_clk``
     - Maximum input and output delay of 60% of the period outside the slice
       (565 ps at 941 ps, 6 ns in shift), minimum 0, from the slice's mean
       clock arrival
   * - Input drive, output load
     - ``BUFx2_ASAP7_75t_L`` on every input, 3 fF on every output
   * - Input transition
     - At most 320 ps at every slice input pin. The slice's views carry no
       limit on their inputs, so the top's constraints set it on the whole
       design.
   * - Clock uncertainty
     - 28 ps for setup, 8 ps for hold
   * - On-chip variation
     - 5% early and late on cell and wire delays, 10% on the memories, which
       have only a typical view

The top needs 529 ps of the 565 ps for an input and 490 ps for an output, with
``SDFHx1`` registers at the strip edge and a buffered wire of 410 um at
0.82 ps/um. The Larawag-PWT specification, section Slice port budget, derives
these figures and their reserves of 36 ps and 75 ps. The slice keeps
941 - 565 - 28 = 348 ps from each input pin to its register and from each
output register to its pin. Hold across the boundary is checked in flat timing
of both levels.

As signed off, with the specification's 5% on-chip variation and the
uncertainties above, each side of the boundary keeps the following slack
(the runs of ``make-signoff-7``: the slice's whole sign-off
``signoff-slice-13`` on ``slice-eco-26``, the top's ``signoff-top-15`` on
``top-eco-21`` through the slice's views, and flat timing of both levels
``flat-final-10``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Slice
     - Top
     - Flat
   * - Setup at SS, worst path
     - +10.5 ps
     - +11.4 ps
     - +11.4 ps, +36.4 ps on paths into the slices
   * - Hold at SS, worst path
     - +19.4 ps
     - +37.9 ps
     - +15.4 ps
   * - Hold at FF, worst path
     - +4.9 ps
     - +23.8 ps
     - +4.9 ps
   * - Slew at every slice input pin
     - (budget)
     - within 320 ps
     -

The slice's Liberty views give each input pin scalar setup and hold
constraints, written without an input transition, so a top that times
through the views does not see the slew at a slice pin. Flat timing read
one path into a slice 59.1 ps worse than the view (``flat-final-5``). The
top's flow therefore adds 60 ps of setup uncertainty at the slice clock
pins (``flow/top/slice_margin.sdc``, in the flow's constraints only), which
covers that path on the signed-off block. If you build your own top around
the slice, time the boundary flat, or keep the same reserve on paths into
the slice.

The ordering change leaves these budgets as they are; its figures are in
the Larawag-PWT ordering change note, sections Slice and Top.

The top reads each slice through its views. It is placed against the views of
the slice's clock tree stage, and its tree and routing are built against those
of the closed slice, which is the slice's ECO stage unless ``SLICE_VARIANT`` is
set to ``base``. The slice's insertion delay reaches the top through its
Liberty view, so the top's tree balances its own registers against the slices'
flops.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/<level>/<variant>/``, where the level is ``slice`` or ``top``
and the variant is the flow variant that is handed off:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Variant
     - Database
     - Mode constraints from
   * - ``base``
     - The routed block.
     - The level's sign-off configuration, ``signoff/pwt_slice.toml`` or
       ``signoff/pwt_top.toml``.
   * - ``eco``
     - The ECO stage, which is the closed block.
     - As for ``base``.
   * - ``order``
     - The ordering ECO of the closed block, which ``make slice-order``
       writes for the slice.
     - The ECO's sign-off configuration, ``signoff/pwt_slice_eco.toml`` or
       ``signoff/pwt_top_eco.toml``, which reads the patched constraints
       that ``make eco-src`` writes into ``build/eco/src``.

It writes the slice and then the top, each in the order base, eco and order,
and prints a line for each variant whose database does not exist. It reads
what the flow has written and never runs the flow. Each variant is checked
before its first session starts, and it fails with a message when any of the
following holds:

* The database is older than the files that it is built from, so that the
  flow's own rules would rebuild it. The message names the flow target that
  rebuilds it (``make slice-eco``, ``make slice-order`` or ``make top-eco``).
* The flow's views that the hand-off copies are older than the database.
* For the order variant, the patched constraints are older than the level's
  own constraints or the constraints patch.
* For the top, the slice's hand-off views that it is timed with are missing
  or older than the slice's database.

A variant that fails is not written, the others are still handed off, and
``make handoff`` then fails with the list of the variants that were not
handed off. ``make handoff-slice`` and ``make handoff-top`` also fail when the
database is missing. The check only asks make whether the flow's rules would
rebuild the database and runs none of them, and the sessions read the flow's
files without rules, so a database that the flow rewrites while the hand-off
runs is never rebuilt by it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - How it is made
   * - GDS
     - ``pwt_slice.gds``, ``pwt_top.gds``
     - A copy of the flow's ``6_final.gds``.
   * - LEF abstract
     - ``pwt_slice.lef``, ``pwt_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the Liberty
       sessions.
   * - Liberty
     - ``pwt_slice_slow.lib``, ``pwt_slice_typical.lib``,
       ``pwt_slice_fast.lib``, and the same for ``pwt_top``
     - ``write_timing_model`` at SS, TT and FF, one session each with only
       its own corner loaded, with extracted parasitics and the tree
       propagated.
   * - Netlist
     - ``pwt_slice.v``, ``pwt_top.v``
     - ``write_verilog`` without taps, fill, decaps and other physical-only
       cells.
   * - Parasitics
     - ``pwt_slice_slow.spef``, ``pwt_slice_typical.spef``,
       ``pwt_slice_fast.spef``, and the same for ``pwt_top``
     - ``extract_parasitics`` with the kit's extraction rules, as the flow's
       final report does, one session each with its own corner loaded.
   * - Constraints
     - ``pwt_slice_func.sdc``, ``pwt_slice_shift.sdc``, and the same for
       ``pwt_top``
     - The constraint files that each mode lists in the variant's sign-off
       configuration, joined in that order.

Note the following when you read the views:

* Each Liberty view is written with only its own corner loaded, because with
  several corners in one session the fast view takes the slow corner's clock
  to output, which hides hold misses. The constraints for the views carry no
  driving cell, because ``write_timing_model`` would count it into every arc
  and hide about 25 ps of hold from the level above.
* The slice's Liberty and LEF views are copies of the ones that
  ``make slice-gds``, ``make slice-eco`` and ``make slice-order-views`` write
  into ``build/slice/views``, ``views_eco`` and ``views_order`` from
  ``constraints/slice/views.sdc``. Where a variant's folder lacks any of the
  four files, the hand-off writes them in its own sessions from the same
  constraints, which the ordering ECO leaves unchanged.
* For the top, ``make handoff`` joins the top's flow constraints without their
  ``set_driving_cell`` lines into
  ``build/handoff/constraints/pwt_top_views.sdc``, or the patched ones into
  ``pwt_top_order_views.sdc`` for the order variant. It times each slice with
  the slice's hand-off Liberty views of the variant that the top was built
  with, which is the order variant for the top's order variant.
* The sessions of the eco and order variants load the RVT libraries as well,
  because the ECO stages may place RVT cells.
* The kit's extraction rules hold a single process corner, so the three SPEF
  files of a level are identical except for their date line. In a session
  with several corners, read a SPEF file once for each corner
  (``read_spef -corner``), because a single read leaves hold at FF a few
  picoseconds off.
* The mode SDC files source the sign-off tool's clock arrival procedures
  (``/opt/signoff/sdc.tcl``), which set each port delay against the register
  nearest the mean clock arrival. Read them where that file is installed, and
  set ``::clock_tree_built`` to 1 before you read them on a block with its
  tree. The procedures then propagate the clocks and measure the arrival.
  Otherwise every port delay counts from the ideal clock edge.
* The kit's memories and register files have no layout, so both GDS files
  hold them as empty cells. The top's GDS holds the layout of the slice
  variant that the top was built with.

The target has run on every variant of both levels at ``6_final``: the base
and eco variants of the closed slice and top (``handoff-7``) and the order
variants of the signed-off ordering ECO (``handoff-8``); see the run record
Hand-off runs. Each level's GDS and netlist equal the flow's final files,
and each of its three SPEF files equals the flow's final SPEF except for the
date line (and, for the top's eco variant, the names of fill cells in the
name map, which carry no parasitics).

``make handoff-slice`` and ``make handoff-top`` write one level. These
settings select what is handed off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Setting
     - Default
     - Effect
   * - ``HANDOFF_VARIANT``
     - ``base``
     - The flow variant of ``make handoff-slice`` and ``make handoff-top``:
       ``base``, ``eco`` or ``order``.
   * - ``HANDOFF_STAGE``
     - ``6_final``
     - The stage database to read. The views of any other stage than
       ``6_final`` go to ``build/handoff/<level>/<variant>_<stage>/``. Before
       routing there is no GDS and no SPEF, and the Liberty views use
       estimated wires.
   * - ``SLICE_VARIANT``
     - ``eco``
     - The slice variant that the top's base and eco variants were built
       with. Give the same value as to the top's flow.
   * - ``HANDOFF_TOP_SLICE_VIEWS``
     - ``build/handoff/slice/<SLICE_VARIANT>``, or ``slice/order`` for the
       order variant
     - The slice views that the top's Liberty views are timed with.
   * - ``HANDOFF_OLD``
     - None
     - Files that the database check takes as old, as ``make -o`` does. Name
       the files that the flow run which wrote the database was told not to
       rebuild.
   * - ``HANDOFF_CORES``
     - 2
     - Threads of each tool session. The sessions run one at a time.
