Larawag-PWT specification
=========================

Larawag-PWT matches the posted 64-byte writes of one host link with the host's
answers. A write from the fabric gets a tag, its line is kept for replay, and it
is sent on the link transmit port. An acknowledge frees the tag and returns a
completion to the fabric. A retry puts the write into backoff, after which it is
sent again. A snoop from the host looks its line up, and its answer waits until
every write that it found has been acknowledged.

The block is a top, ``pwt_top``, around four identical hardened slices,
``pwt_slice`` (instances ``u_slice0`` to ``u_slice3``). Each slice owns a quarter
of the line addresses and 128 tags. The top holds the intake and tag allocator,
the transmit merge, the backoff scheduler, the snoop and response units, the
completion unit and the register ring node. The ports and registers are
specified in the Larawag-PWT interface. This document tells you how the block
works inside and how it is laid out.

Tags and memories
-----------------

A tag is ``{slice[1:0], way[1:0], set[4:0]}``. The slice is line address bits
[7:6] and the set is bits [12:8], so a sequential stream visits every slice in
turn and every set of a slice in turn. ``TAGS`` is 128 per slice, the slice
parameter's default. The top instantiates the slice without overrides.

The address table stores the line address bits above the set, [45:13] (33
bits), because the slice and set bits are implied by the tag. Compares use
those 33 bits.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Addressing
   * - line data
     - ``fakeram_256x128``
     - 2 per slice
     - ``{way, set, beat}``. One macro holds the low 128 bits of each beat, the
       other the high 128 bits.
   * - byte enables
     - ``fakeram7_128x64``
     - 1 per slice
     - ``{way, set}``, all 64 byte enables of the line
   * - address table
     - ``fakeram_32x46``
     - 4 per slice, one per way
     - ``set``. Bits [32:0] hold address bits [45:13]; bits [45:33] are written
       0.
   * - backoff class queues
     - ``fakeregfile_128x64``
     - 4 in the top
     - ring buffer of ``{tag, generation, due time}``

Every macro sits behind a wrapper (``pwt_ram_line``, ``pwt_ram_byte_enable``,
``pwt_ram_address``, ``pwt_regfile_class``). Every memory reads synchronously:
data addressed in cycle ``t`` is on the output in cycle ``t+1``. The project
keeps its own behavioural model of each macro, because the kit's models either
are empty, have other ports, or merge a write with the old contents.

Per-tag state
-------------

Per-tag state is in slice flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - state
     - 3
     - See below.
   * - attempt
     - 2
     - Retries so far, saturating at 3. The late change restarts it (see
       Ordering flag (late change)).
   * - generation
     - 1
     - Flips on every retry and is cleared by allocation. A wake whose
       generation differs is stale.
   * - snoop wait
     - 1
     - A snoop has found this write and waits for its acknowledge. Cleared by
       allocation.
   * - source
     - 8
     - ``in_source`` of the write.
   * - predecessor
     - 2
     - The way of the older write to the same line that a blocked write waits
       for.
   * - tail
     - 1
     - This is the youngest outstanding write of its line.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - free
     - no write
     - allocation
   * - blocked
     - an older write to the same line, its predecessor, is outstanding
     - the predecessor's acknowledge (to ready)
   * - ready
     - stored, waiting for the transmit engine to stage it
     - staging
   * - staged
     - in the slice's transmit staging queue
     - grant by the merge (to in flight)
   * - in flight
     - sent, no answer yet
     - acknowledge (to free) or retry (to backoff, or to ready when a snoop
       waits)
   * - backoff
     - retried, waiting for its due time
     - a matching wake, or a promoting snoop (to ready)

Every decision in the slice reads the per-tag state after that cycle's frees.
A predecessor acknowledged in the cycle of a new write's compare does not block
the new write, and a snoop compare never finds a way freed in its cycle.

Line flow
---------

The tables below follow one write through the block when nothing else
competes for the same resources. Each row is one ``core_clk`` cycle and ends
at a register. Every step between a strip and a slice is one cycle of wire.

Intake and store
~~~~~~~~~~~~~~~~

The intake buffer in the east strip holds two lines, so ``in_ready`` can come
from a register. The allocator keeps a busy map of all 512 tags and gives each
complete line the lowest free way of its set. The line is then broadcast west
along the north strip, one beat per cycle, and only the slice of address bits
[7:6] takes it. Cycle 0 is the cycle in which the first beat is taken on
``in_*``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Step
   * - 0
     - east edge
     - The first beat is taken into the intake buffer.
   * - 1
     - east edge
     - The second beat is taken.
   * - 2
     - east strip
     - The allocator takes the lowest free way of the set, sets its busy bit
       and loads beat 0 into the broadcast register.
   * - 3
     - north strip
     - Beat 0 crosses to the slice's ``wr_*`` pins.
   * - 4
     - slice
     - Beat 0 is written to the data memories. The address is written to the
       allocated way's address memory, and the other three ways of the set are
       read. Beat 1 is on the pins.
   * - 5
     - slice
     - Beat 1 and the 64 byte enables are written. The compare makes the write
       blocked or ready, and a ready write that finds room in the staging
       queue is staged from the intake beats.

A line whose set has no free way waits at the head of the intake, and the
lines behind it wait with it.

Transmit
~~~~~~~~

The same write continues on the south side of the slice. The merge in the west
strip sees the request, grants the slice and forwards the two beats to
``tx_*``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Step
   * - 6
     - south strip
     - ``xmit_request`` crosses to the merge.
   * - 7
     - west strip
     - The merge grants the slice, round robin among slices with lines, and
       takes two credits.
   * - 8
     - south strip
     - ``xmit_grant`` crosses to the slice. This is cycle ``g`` of the slice
       timing rules.
   * - 9
     - slice
     - The write is in flight, and the head line's beat 0 is loaded.
   * - 10
     - south strip
     - Beat 0 crosses on ``xmit_*`` to the merge.
   * - 11
     - west strip
     - Beat 1 crosses. The merge fills the slice number into beat 0 and loads
       the ``tx_*`` output register.
   * - 12
     - west edge
     - Beat 0 is on ``tx_*``.
   * - 13
     - west edge
     - Beat 1 is on ``tx_*``.

A write that is not staged from the intake beats (released from blocked, woken,
promoted, or new when the queue was full) is staged from the memories instead,
and then requests the merge in the same way. Its line read waits for intake
writes and at most one snoop (see Slice timing rules).

Answers
~~~~~~~

Cycle 0 is the cycle in which the answer is on ``rsp_*``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Step
   * - 0
     - west edge
     - The answer is captured, and ``rsp_tag[8:7]`` selects the slice.
   * - 1
     - north strip
     - The answer crosses to the slice's ``rsp_*`` pins.
   * - 2
     - slice
     - An acknowledge frees the tag and loads ``release_*``. A retry puts the
       write into backoff and loads ``retry_*``.
   * - 3
     - north strip
     - ``release_*`` crosses to the completion unit in the east strip and to
       the snoop unit in the west strip. ``retry_*`` crosses to the scheduler.
   * - 4
     - east strip
     - The completion unit loads ``cpl_*`` and the busy-bit clear. The
       scheduler queues the retry.
   * - 5
     - east edge
     - ``cpl_*`` is presented, and the allocator sees the way free.

Backoff and wake
~~~~~~~~~~~~~~~~

The scheduler in the west strip keeps the head of each class queue in a
register and compares its due time with the 24-bit cycle counter. One due head
per cycle becomes a wake, round robin among the classes, and crosses the north
strip to its slice. A wake that finds the write in backoff with the same
generation makes it ready, and the write is then staged from the memories and
sent with the reissue bit at 1.

Snoops
~~~~~~

The snoop unit in the west strip takes a snoop while a table entry is free,
reserves the entry, and sends the snoop with its entry number to the slice of
address bits [7:6]. The slice looks the line up and returns the ways that it
found. A miss is answered at once. A hit waits in its entry until every way in
its mask has been released. The cycles of the lookup are given under Budgets.

Slice ports
-----------

All slice inputs are registered inside the slice before use, and all slice
outputs come straight from registers, so every top path between a strip
register and a slice register is one cycle of wire. The top drives the slice
inputs from registers as well. Cycle numbers below are at the slice's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low, from the top's synchronizer.
   * - ``scan_enable``, ``test_mode``
     - in
     - 1, 1
     - south
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - Four scan chains. Tied off in the RTL (``scan_out`` is 0) and stitched
       by the flow.
   * - ``wr_valid``
     - in
     - 1
     - north
     - A beat of a new line for this slice.
   * - ``wr_last``
     - in
     - 1
     - north
     - 0 on beat 0, 1 on beat 1. The two beats of a line come in consecutive
       cycles.
   * - ``wr_way``, ``wr_set``
     - in
     - 2, 5
     - north
     - The allocated tag.
   * - ``wr_address``
     - in
     - 33
     - north
     - Line address bits [45:13].
   * - ``wr_source``
     - in
     - 8
     - north
     - ``in_source``.
   * - ``wr_data``
     - in
     - 256
     - north
     - The beat's 32 bytes.
   * - ``wr_byte_enable``
     - in
     - 32
     - north
     - The beat's 32 byte enables.
   * - ``rsp_valid``, ``rsp_retry``, ``rsp_way``, ``rsp_set``
     - in
     - 1, 1, 2, 5
     - north
     - An answer for one of this slice's tags.
   * - ``wake_valid``, ``wake_way``, ``wake_set``, ``wake_generation``
     - in
     - 1, 2, 5, 1
     - north
     - A backoff entry has fallen due.
   * - ``snp_valid``, ``snp_entry``, ``snp_set``, ``snp_address``
     - in
     - 1, 4, 5, 33
     - north
     - A snoop for this slice and the snoop table entry that holds it.
   * - ``xmit_grant``
     - in
     - 1
     - south
     - The merge grants the slice one line.
   * - ``release_valid``, ``release_way``, ``release_set``, ``release_source``
     - out
     - 1, 2, 5, 8
     - north
     - An acknowledge freed this tag.
   * - ``retry_valid``, ``retry_way``, ``retry_set``, ``retry_attempt``,
       ``retry_generation``
     - out
     - 1, 2, 5, 2, 1
     - north
     - A retry put this tag into backoff. ``retry_attempt`` is the count before
       the retry, ``retry_generation`` the flipped generation.
   * - ``answer_error``
     - out
     - 1
     - north
     - An answer arrived for a tag that is not in flight.
   * - ``snp_result_valid``, ``snp_result_entry``, ``snp_result_hit``
     - out
     - 1, 4, 4
     - north
     - The ways that a snoop found, one bit per way.
   * - ``xmit_request``
     - out
     - 1
     - south
     - One cycle for each line newly placed in the staging queue.
   * - ``xmit_valid``, ``xmit_data``, ``xmit_byte_enable``, ``xmit_header``
     - out
     - 1, 256, 32, 32
     - south
     - A transmit beat (320 bits of payload).

Slice timing rules
------------------

Intake
  The slice never stalls an intake beat. The data memories write beat 0 and
  beat 1 in the cycles after they arrive, and writes always win over reads. On
  beat 0 the slice writes the address into the allocated way's address memory
  and reads the other three ways of the set. The compare against those three
  addresses, made on the post-free state, decides whether the new write is
  blocked behind the tail of its line or ready. Lines for one slice may arrive
  back to back, one every two cycles, with no limit on their number.

Transmit
  The slice keeps a staging queue of four lines, each two beats of 320 bits. A
  new write that is ready when it arrives, and finds room, is staged straight
  from the intake beats, without a memory read. Every other ready write
  (released from blocked, woken, promoted, or a new write that found the queue
  full) is staged by reading the data, byte-enable and address memories in a
  cycle that no intake write uses. A snoop at the head of the queue reads
  first, except that a first line read that waited in the cycle before goes
  ahead of it. A line read therefore waits for intake writes and at most one
  snoop, and snoops in every cycle cannot hold it off. Each newly staged line gives one cycle of
  ``xmit_request``. Lines leave the queue in the order in which they were
  staged. When ``xmit_grant`` is 1 in cycle ``g``, the slice presents the head
  line's beat 0 on ``xmit_*`` in cycle ``g+2`` and beat 1 in cycle ``g+3``, and
  the write is in flight from cycle ``g+1``. The merge never grants more lines
  than were requested, and never grants in two consecutive cycles.

  ``xmit_header`` follows the ``tx_header`` layout, with tag bits [8:7] and, on
  beat 0, address bits [13:12] of the header (line address bits [7:6]) driven 0.
  The merge fills in the slice number there. Bit 11, the ordering flag, is 0
  until the late change (see Ordering flag (late change)).

Responses and wakes
  An acknowledge of a write in flight frees the tag and gives one cycle of
  ``release_*`` with its source. A retry flips the generation, gives
  ``retry_*`` with the attempt count as it was, and then raises the count. If
  the snoop-wait bit is set, or is being set in the same cycle, the retry makes
  the write ready at once and gives no ``retry_*``. A wake makes the write ready
  only if it is in backoff with the wake's generation. An answer for a tag not
  in flight gives one cycle of ``answer_error``. Each output gives at most one
  event per cycle.

Snoops
  A snoop enters a 16-entry queue in the slice, which can never overflow
  because the top holds at most 16 snoops. The queue's head reads all four
  address memories in any cycle that no intake beat 0 and no waiting line read
  uses them (see Transmit), so each line read delays it by at most one cycle. Without
  contention, a snoop on the slice's pins in cycle ``k`` reads the memories in
  cycle ``k+1``, compares in cycle ``k+2`` and gives ``snp_result_*`` in cycle
  ``k+4``. A way is a hit when its address matches and its state after that
  cycle's frees is not free. A hit in backoff is promoted to ready, and every
  hit sets the snoop-wait bit. Between the compare and the cycle in which the
  result leaves, the slice clears from the hit mask every way that an
  acknowledge frees. A release can leave the slice in the same cycle as a
  result whose mask has already lost that way. The snoop unit clears the way
  again, which changes nothing, so the two rules overlap and either one alone
  keeps a release from being lost.

Snoop unit (top)
  The table has 16 entries. Each accepted snoop reserves one until its answer
  is presented. A result with an empty mask is a miss and is answered at once.
  Otherwise the entry waits for its ways. Every release that reaches the snoop
  unit in the cycle of the result's arrival or later clears its way from the
  entry. The release and result buses of one slice have the same number of
  register stages to the snoop unit, so a release can never overtake a result.
  An entry whose mask becomes empty is due. One due entry is answered per cycle,
  the oldest first.

Response routing and completion (top)
  Answers reach the slice of ``rsp_tag[8:7]`` through the same number of
  register stages for every slice, so at most one release per cycle reaches the
  completion unit. It presents ``cpl_*`` and clears the tag's busy bit in the
  same cycle.

Transmit merge (top)
  The merge counts each slice's requested lines and holds the link credits. It
  grants one line at a time, round robin among slices with lines, only when it
  holds two credits, and at most once in any two cycles. It takes two credits at
  the grant. The beats of a granted line reach the merge a fixed number of
  cycles later, equal for every slice, and the merge fills in the slice number
  and presents them on ``tx_*``.

Scheduler (top)
  A retry goes into the queue of its class (the attempt count before the retry)
  with due time ``now + BACKOFFn``, using a 24-bit cycle counter compared
  modulo 2^24. A full queue spills to class+1 up to 3, then class-1 down to 0,
  with that class's backoff. With all four full the write is woken at once.
  Each queue's head is kept in a register. One due head per cycle is sent as a
  wake to its slice, round robin among the classes.

Configuration crossing
  The ring node holds the configuration registers in the ``ring_clk`` domain.
  It sends them to ``core_clk`` as one set with a four-phase request and
  acknowledge handshake through two-stage synchronizers, holding the data
  stable from request to acknowledge. It sends a set after each write to a
  configuration register, when the ring leaves reset, and when the core asks.
  The core asks with a level, synchronized into ``ring_clk``, from the end of
  its reset until the answer arrives. It raises the ask only when no set is in
  flight, because a set that the ring started while the core was in reset can
  hold values from before a configuration write. The ring node marks a set
  that it started after seeing the ask with one more bit, and the core takes
  its credit count only from a marked set that arrives while it asks. Every
  set updates the backoff values. The counters cross the other way as a
  snapshot with the same kind of handshake.

Ordering flag (late change)
---------------------------

The late change sets the ordering flag in the slice, and the top passes it
from ``xmit_header[11]`` to ``tx_header[11]`` as it passes every other header
bit. The rule at the ports is given in the interface under Ordering flag (late
change). The frozen RTL, constraints and scripts stay as they are, so that
``make`` still rebuilds the closed databases. The change is kept as patches
that ``make eco-src`` applies to a copy, as described in Late ordering change.

Condition
~~~~~~~~~

The flag needs no new per-tag state. The lookup unit marks a tag for the flag
(``reissue_order``) when its count is 3 and its snoop-wait bit is set. These
two bits name the case exactly:

- A live write has its snoop-wait bit set exactly while a snoop that found it
  waits for it. Every hit sets the bit, only allocation clears it, and the
  snoop unit answers a hit only after every way in its mask has been
  released. A hit on a way freed in the same cycle sets the bit on a free
  tag, and allocation clears it before that tag can be sent again.
- The count is 3 exactly when the write has had at least three retries since
  allocation or since its last flagged send, because only retries raise it
  and only allocation and a flagged send clear it.
- A write in backoff at count 3 that a snoop finds is promoted with the bit
  set and the count at 3. Nothing changes either of them before its line is
  read, so it is always flagged.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Cycle
     - Action
   * - Mark
     - every cycle
     - ``reissue_order`` of every tag is its count at 3 and its snoop-wait
       bit, from the per-tag flops.
   * - Read
     - the cycle after the first memory read of a staged line
     - The staging slot takes the staged tag's mark into ``slot_order``,
       beside the reissue bit. A line staged from the intake beats takes 0.
   * - Send
     - ``g+1``
     - Both beats carry the slot's mark in header bit 11. A marked send
       returns the count of its tag to 0 (``order_tags``).

A hit whose state update falls in the read cycle or later is not seen by that
line. The write then goes out unflagged while a snoop holds it, and its next
retry sends it again at once with the flag. The count restarts at the send and
not at the read, because the send already decodes its tag. Between the two the
write is staged and no answer reaches it, so the ports cannot tell them apart.
The slot's mark has no reset, because a core reset empties the staging queue
and every slot's mark is written together with its beat 0.

At the top, the case analysis that held ``u_slice*/xmit_header[11]`` at 0 is
removed, and the merge's capture register of bit 11 becomes an endpoint like
the other header bits. The slice drives the pin from its output register, so
the slice port budget covers the path. At the slice, the structure check no
longer allows ``xmit_header[11]`` as a constant output.

Netlist change
~~~~~~~~~~~~~~

The frozen netlist holds none of this logic, because synthesis removed the
constant mark, the four slot bits and header bit 11. The change adds five
flops (the four slot bits and the header bit) and no per-tag flop. Its gates
do not fit in the spare cells beside the address memories (4 each of NAND2,
NOR2 and INV, 2 each of AND2, OR2, AOI22, OAI22, XOR2 and BUF, and 4 flops),
for two reasons that no other use of the existing state avoids:

- The count is the only per-tag field that the staging slot reads, so the
  snoop-wait bit of the staged tag needs a read of its own, a multiplexer of
  128 inputs.
- No per-tag path lets a send change the count, so the restart needs one gate
  in each of the 128 counts, beside the send decode that already reaches every
  tag.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice, one map for both (run ``eco-size-1``)
     - Frozen
     - Patched
     - Added
   * - Cells
     - 32,288
     - 32,725
     - 437
   * - Flops
     - 6,441
     - 6,446
     - 5
   * - Cell area (um2)
     - 4,352.6
     - 4,398.2
     - 45.6

The map is Yosys with ABC on the LVT cells at SS, without clock gates and
scan, so the counts differ from the flow's. Without the restart the same map
adds 140 cells (run ``eco-size-2``), so the restart takes about 300 of them. A
patch built by hand needs about 270 gates: the multiplexer, one AND-OR gate per
tag for the restart, and the slot and header logic. The physical ECO therefore
places new cells in the logic column beside the tag state and the transmit
engine, and not only in the spare area.

Floorplan
---------

The four slices stand in one row, slice 0 at the west, with a strip of top
logic on each side of the row. Every slice is placed in R0, so all four have
the same pin positions. The plan's first estimate was a slice of 72 um x
165 um in a die of 384 um x 235 um. At that size the first synthesis of the
slice would have started at 67% utilization, so the slice was sized to start
at 54% with the same aspect, and the strips kept their widths because a trial
global route of the placed top had no overflow (runs ``synth-1`` and
``top-place-1``). The slice outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Part
     - Size (um)
     - Contents
   * - west strip
     - 44.9 wide
     - Transmit merge, scheduler with its four class queue macros, snoop unit
       and response routing. Pins ``tx_*``, ``rsp_*`` and ``snp_*``.
   * - slice row
     - 4 x 83.16 wide, 187.65 high
     - ``u_slice0`` to ``u_slice3``, starting at 54% utilization.
   * - channels
     - 3 x 11.88 wide
     - Plain channels between the slices for north-south wiring.
   * - east strip
     - 15 wide
     - Intake, allocator and completion unit. Pins ``in_*`` and ``cpl_*``.
   * - north strip
     - 25.1 high
     - Intake broadcast, the control buses to and from the slices, and the
       register ring node. Pins ``ring_*``, ``scan_*``, ``test_mode``,
       ``ring_clk`` and ``ring_rst_n``.
   * - south strip
     - 45.4 high
     - The four ``xmit_*`` buses on their way west to the merge, and the clock
       trunk.
   * - die
     - 428.22 x 258.12
     - An aspect ratio of 1.66:1. Pins ``core_clk`` and ``core_rst_n`` at the
       south-west corner.

The top routes M1 to M7 and the slices use M1 to M6, so above a slice the top
has only vertical M7 wires. Every east-west top bus therefore runs in a strip.
At its west end the south strip carries the four slices' ``xmit_*``,
``xmit_request`` and ``xmit_grant`` wires, about 1,290 in all, against about
2,900 horizontal tracks on M2, M4 and M6. The north strip carries at most about
730 wires above slice 0 (the 338-bit broadcast and about 98 control wires for
each slice) against about 1,600 tracks. The height of both strips is set from
global-route congestion.

Inside the slice
~~~~~~~~~~~~~~~~

The slice's north edge takes the intake broadcast and the control buses, 436
signal pins in all. Its south edge drives ``xmit_*`` and takes the clock, reset
and scan, 335 pins in all. The Edge column under Slice ports gives each port's
side. The pin order on the south edge follows the bus order in the south strip.

The two data memories (``fakeram_256x128``, 16.7 um x 84 um) stand along the
west and east edges with their pins facing a central logic column. The macro's
pins are on its west side, so the memory at the west edge is mirrored (MY). The
four address memories sit in a row near the north edge beside the snoop compare
logic, and the byte-enable memory sits below them. Spare cells and a few spare
flops are placed beside the address memories, because a late change is
expected in the snoop-hit logic there.

Budgets
-------

Tag occupancy
~~~~~~~~~~~~~

A sequential stream at one line every two cycles gives each slice a line every
8 cycles, so it reaches a given set of a slice every 256 cycles. With four
ways, the fifth line to a set needs the way of the first, 1,024 cycles after
that way was allocated. The host's round trip, from a write's first beat on
``tx_*`` to its answer on ``rsp_*``, is at most 999 cycles. The rest belongs to
the block.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - Way turnover, 4 ways x 256 cycles
     - 1,024
   * - Host round trip
     - 999
   * - Left for the block
     - 25
   * - Allocation to the first beat on ``tx_*``, no contention
     - 12
   * - Transmit arbitration
     - 4
   * - Answer on ``rsp_*`` to the busy-map clear
     - 8
   * - Reserve
     - 1

The plan uses 24 of the 25 cycles and keeps one in reserve. The line flow
above takes 10 cycles from allocation to the first beat and 5 from the answer
to the clear.

With 64 tags per slice the round trip scales to 499 cycles and the way turnover
to 512, which leaves 13 cycles. The plan needs 24, so ``TAGS`` stays at 128.

Snoop lookup
~~~~~~~~~~~~

The lookup is measured pin to pin. Cycle 0 is the cycle in which the snoop is
on ``snp_*``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Step
   * - 0
     - west edge
     - The snoop is presented and captured, with its slice and its table
       entry.
   * - 1
     - north strip
     - The top input register drives the slice's ``snp_*`` pins.
   * - 2
     - slice
     - The slice input register launches the read of the four address
       memories.
   * - 3
     - slice
     - The memories deliver the set after their 218 ps access. The four
       compares run and the hit mask is registered.
   * - 4
     - slice
     - The per-tag state is updated and the result register at the slice edge
       is loaded.
   * - 5
     - north strip
     - The result crosses to the result register in the west strip.
   * - 6
     - west strip
     - A miss is answered, or a hit is entered in the table. The answer output
       register is loaded.
   * - 7
     - west edge
     - The answer is presented.

The lookup takes 7 cycles, one fewer than the limit of 8. If
the far slice ever needs a repeater register in each direction, merge the west
strip result register with the answer output register to stay within 8.

Wire hops
~~~~~~~~~

Every top path between a strip register and a slice register crosses at most
about 380 um of wire in one cycle. The longest hops run from a strip to the far
end of the farthest slice. Place the strip registers that drive or capture
slice pins at the strip's inner edge, and the slice's own port registers next
to their pins.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Hop
     - East-west (um)
     - North-south (um)
     - Total (um)
   * - West strip edge (x = 44.9) to the north pins of slice 3 (up to x = 413.2)
     - 368
     - up to 25
     - 393
   * - East strip edge (x = 413.2) to the north pins of slice 0 (from x = 44.9)
     - 368
     - up to 25
     - 393
   * - South pins of slice 3 to the merge at the west strip edge
     - 368
     - up to 45
     - 413

With the slice outline set from the first synthesis, the worst hop is about
410 um, 30 um more than the planned 380 um. The slice port budget below still
covers it, with the wire delay measured on a repeater chain.

Slice port budget
~~~~~~~~~~~~~~~~~

The slice has one constraint set, which holds in all four placements because
it is derived from the worst hop. Delays count from the mean clock arrival at
the slice's registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Input (ps)
     - Output (ps)
   * - Clock to output of the top register (``SDFHx1``, LVT, SS)
     - 73
     -
   * - Buffered wire, 410 um at 0.82 ps/um
     - 336
     - 336
   * - Setup of the top register (``SDFHx1``, SS)
     -
     - 35
   * - Clock skew between the two registers
     - 100
     - 100
   * - OCV, 5% on the cell and wire delays
     - 20
     - 19
   * - Needed by the top
     - 529
     - 490
   * - Delay given to the top, 60% of 941 ps
     - 565
     - 565
   * - Reserve
     - 36
     - 75

Every register is a scan flop after the flow swaps them, so the top register
is an ``SDFHx1``. Its clock to output (73 ps with a 20 ps clock slew and
2.9 fF) and its setup (30 ps to 35 ps for 40 ps to 80 ps data slew) were read
from the kit's SS sequential Liberty. The wire figure was measured with
OpenSTA at SS on a chain of ``BUFx4`` repeaters 95 um apart, with the kit's SS
Liberty and the flow's layer resistance and capacitance: 380 um took 292 ps to
310 ps (M4 0.83 ps/um, M6 0.73 ps/um). The flow's default estimate for an
unassigned layer is 0.89 ps/um, which leaves only 5 ps on an input, so the
reserve rests on the long hops being routed on M5 to M7. Flat timing of both
levels with extracted parasitics is what judges the budget.

The slice keeps 941 - 565 - 28 = 348 ps (28 ps is the setup uncertainty) from
pin to register and from register to pin, about three times what a register
beside its pin needs, so one rule covers every slice port except ``core_clk``.
The minimum input and output delays are 0, and hold across the boundary is
checked in flat timing of both levels. In scan shift the same shares apply to
the 10 ns period.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 595 ps at SS from the ``core_clk`` pin to every flop
and macro. Skew is at most 80 ps within a slice and 100 ps across the
hierarchy. These three are the limits. The trunk and each slice's own tree
share the insertion delay as built below, measured flat at SS with extracted
parasitics on the closed block (``make clock-insertion``, run ``flat-final-9``
in ``make-signoff-6``).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - As built (ps)
     - Limit (ps)
   * - Pin to each slice's clock pin, trunk and tap
     - 287.8 to 292.8
     -
   * - Slice clock pin to the slice's latest flop or macro
     - 286.2 to 286.4
     -
   * - Insertion delay, pin to the latest flop or macro (a top flop)
     - 583.8
     - 595
   * - Reserve left
     - 11.2
     -
   * - Spread of the four slice clock pins
     - 4.9
     -
   * - Spread within one slice
     - 78.9
     - 80
   * - Skew across the hierarchy
     - 88.6
     - 100

The four slices are one hardened block with one tree, so their inner spreads
line up and the spread of their clock pins adds to them. The top's own
flops and macros are balanced to the slices' sinks, so they fall inside the
same 100 ps window. With the clock pin at the middle of the south
edge, the farthest slice clock pin is about 380 um of trunk from the corner
(333 um east and 45 um north).

Static IR drop
~~~~~~~~~~~~~~

The static drop is at most 3% of the supply in total. The slice takes 1%,
measured from its M6 supply pins, and the top takes 2%, measured from the M9
feed points to the slices' pins and the top's own cells. The feed points stand
for the chip's bumps and lie on a 50 um grid, about 8 by 5 over the die.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Drop
     - Macro power for IR analysis
   * - slice
     - 1%
     - Two ``fakeram_256x128`` at 3 mW and five other macros at 1.5 mW each,
       13.5 mW
   * - top
     - 2%
     - Four ``fakeregfile_128x64`` at 1.5 mW each, 6 mW, and the current of
       the four slices

Cell power comes from the activity of the workload run.

Clocking
--------

``core_clk`` enters at the south-west corner. A trunk on M6, with a
non-default rule of double spacing, runs east along the south strip. Its wires
keep the minimum width, because the kit does not allow a vertical M6 wire of
twice the minimum width, and the router jogs the trunk vertically on M6.
Taps on M7 rise from it to each slice's clock pin on the south edge, to the
west and east strips, and through the channels to the north strip. The taps to
the four slice pins are balanced to within 20 ps. Each slice builds its own
tree from its clock pin. Once a slice is built, its measured insertion delay is
given to the top as the latency of its clock pin, and the top's tree balances
its own sinks against it.

``ring_clk`` enters on the north edge and has its own small tree for the ring
node and the ring side of the configuration crossing, which sit near the north
pins. It is asynchronous to ``core_clk``, and the only paths between the two
domains are the two crossings through two-stage synchronizers.

Two modes are timed:

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Mode
     - Controls
     - ``core_clk``
     - ``ring_clk``
   * - ``func``
     - ``scan_enable`` and ``test_mode`` at 0
     - 941 ps
     - 10 ns
   * - ``shift``
     - ``scan_enable`` and ``test_mode`` at 1
     - 10 ns
     - 10 ns

Clock gates are inserted in synthesis as integrated clock gate cells with
``scan_enable`` on their test enable, so every gate is open during shift.

Scan
----

Scan is full, and every chain belongs to one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Place
     - Clock
   * - 0 to 15
     - four in each slice, slice 0 first
     - ``core_clk``
   * - 16, 17
     - top
     - ``core_clk``
   * - 18
     - top
     - ``ring_clk``

The slice's RTL declares its four chains and ties them off. Each level's flow
stitches its chains after placement, in placement order. A chain takes a
column of the level's flops and runs up one half of it and back down the
other, so that both its ends lie at one edge. In the slice that is the south
edge, where its scan pins are. At the top each chain turns so that it starts
and ends near its ports at the north-west corner. Both stages of every
synchronizer at the top stay off the chains, so that no chain starts or ends
on a flop that may be resolving metastability, and a shift never disturbs a
crossing.

Every other design register is on a chain. The plain flops left are the four
spare flops beside each slice's address memories, whose inputs are tied until
a late change uses them, and the 16 synchronizer flops at the top (two reset
synchronizers and six handshake bits). The ASAP7 scan flop has an inverting
output only, so every stage of a chain inverts and the scan shift simulation
derives each chain's parity from the netlist.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - slice
     - M1 and M2 rails, M5 and M6 straps. The M6 straps are the slice's
       supply pins.
   * - top
     - The strips carry the same rails and straps as the slice. M7 connects
       them and the slices' M6 pins to a mesh on M8 and M9 over the whole die,
       fed at the M9 points.

Top grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~

Every strap layer of the top carries VDD and VSS side by side. The rails and
the M5 and M6 straps cover the strips and channels, and M7 to M9 cover the
whole die, slices included.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - one rail per row
     - Rails along the cell rows of the strips and channels.
   * - M5
     - vertical
     - 0.12
     - 5.4, and 1.08 over a register file
     - Strips and channels.
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.16 over a register file
     - Strips and channels.
   * - M7
     - vertical
     - 0.544
     - 10.8, and 2.7 over a register file
     - Whole die. Over a slice the straps land on its M6 supply pins.
   * - M8
     - horizontal
     - 1.6
     - 12.5
     - Whole die.
   * - M9
     - vertical
     - 1.6
     - 12.5
     - Whole die. The straps are the top's supply pins.

The kit's layout rules want V6 cuts at least 45 nm apart, more than the
technology LEF asks, so the M6 to M7 connections are drawn with a cut pitch of
0.078 um, over the slices too. The M8 to M9 connections use a cut pitch of
0.114 um.

Each register file has a grid of its own over it, because it draws about
10 mA at one spot. With only the strip's straps over it, the first routed top
dropped 13.9% there (run ``top-route-1``). The M8 and M9 straps are as wide
as the kit allows (2 um at most), so their pitch was halved instead.

The chip's bumps feed the mesh from above. Each rail has bumps of 16 um on a
50 um grid over the whole die, in 5 rows, and the VDD and VSS columns
alternate so that every bump stands over an M9 strap of its own rail. VSS has
9 columns and VDD 8. The westmost VSS pad is moved 0.9 um inward to lie on the
die and still covers its strap.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 34.48 + 50 i, i = 0 to 7
     - 29.06 + 50 j, j = 0 to 4
   * - VSS
     - 7.08 + 50 i, i = 0 to 8
     - 29.06 + 50 j, j = 0 to 4

IR analysis feeds each bump's strap at five points 3 um apart, from 6 um
below the bump's centre to 6 um above it, because a bump passes its current
into the strap along the whole pad rather than at one point. The top's
sign-off configuration lists these points.

Resets
------

Each clock domain has its own reset port, asserted asynchronously.
``core_rst_n`` is released through a two-stage synchronizer. ``ring_rst_n`` is
released synchronously to ``ring_clk``, with the budget of the ring inputs, and
one register times the release, because the ring node must take a frame in the
first ``ring_clk`` cycle that begins with ``ring_rst_n`` high. A two-stage
release would leave that cycle's first byte to a node still in reset.
``test_mode`` bypasses both reset registers. Every other flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The top drives each slice's
``rst_n`` from a register, like every other slice input.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Ring reset alone
   * - Writes, lines and snoops
     - Dropped without a completion or an answer. Every tag becomes free, and
       the queues, the busy map and the snoop table empty.
     - Go on.
   * - Credit count
     - Loaded from the configuration set that answers the core's ask after
       the reset.
     - Unchanged.
   * - Backoff values
     - Taken from the next set, which holds the ring's current values.
     - Return to their reset values for later retries.
   * - Configuration registers
     - Unchanged.
     - Return to their reset values. A frame in progress is dropped.
   * - Counters
     - Cleared.
     - Unchanged.
   * - Ports
     - ``in_ready``, ``snp_ready``, ``tx_valid``, ``cpl_valid`` and
       ``snp_answer_valid`` are 0 from the cycle after the reset is asserted
       until the ports are ready again.
     - ``ring_out_valid`` is 0 while the ring is in reset. Traffic on every
       ``core_clk`` port goes on.
   * - After the reset
     - The core asks for the configuration. ``in_ready`` and ``snp_ready``
       rise within 64 ``core_clk`` cycles plus 16 ``ring_clk`` cycles.
     - The ring node sends a set. Frames are handled as the interface
       describes under Resets.

Start the block in this order:

#. With ``core_rst_n`` and the link's reset held low, release ``ring_rst_n``
   and write ``BACKOFF0`` to ``BACKOFF3`` and ``TX_CREDITS`` over the ring.
#. Release ``core_rst_n`` and the link's reset together.
#. Wait for ``in_ready`` and ``snp_ready``, or for bit 0 of ``STATUS``.

The link's tag and credit state must always be reset with the core, because a
stale answer would otherwise match a reused tag. To change ``TX_CREDITS``
later, write it and then reset the core and the link together.

Threshold voltages and routing layers
-------------------------------------

Cells come in the LVT and SLVT flavours. Synthesis maps to LVT, and timing
repair may use SLVT, which must stay at or below 32% of the cells at each
level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Signal layers
   * - slice
     - M1 to M6
   * - top
     - M1 to M7

M8 and M9 carry only the power mesh.
