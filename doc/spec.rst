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
specified in the interface document; this document specifies how the block
works inside.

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
     - Retries so far, saturating at 3.
   * - generation
     - 1
     - Flips on every retry. A wake whose generation differs is stale.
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
  full) is staged by reading the data, byte-enable and address memories in
  cycles that no write or snoop uses. Each newly staged line gives one cycle of
  ``xmit_request``. Lines leave the queue in the order in which they were
  staged. When ``xmit_grant`` is 1 in cycle ``g``, the slice presents the head
  line's beat 0 on ``xmit_*`` in cycle ``g+2`` and beat 1 in cycle ``g+3``, and
  the write is in flight from cycle ``g+1``. The merge never grants more lines
  than were requested, and never grants in two consecutive cycles.

  ``xmit_header`` follows the ``tx_header`` layout, with tag bits [8:7] and, on
  beat 0, address bits [13:12] of the header (line address bits [7:6]) driven 0.
  The merge fills in the slice number there. Bit 11, the ordering flag, is 0.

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
  address memories in any cycle that no intake beat 0 uses them. Without
  contention, a snoop on the slice's pins in cycle ``k`` reads the memories in
  cycle ``k+1``, compares in cycle ``k+2`` and gives ``snp_result_*`` in cycle
  ``k+4``. A way is a hit when its address matches and its state after that
  cycle's frees is not free. A hit in backoff is promoted to ready, and every
  hit sets the snoop-wait bit. Between the compare and the cycle in which the
  result leaves, the slice clears from the hit mask every way that an
  acknowledge frees. A release that leaves the slice in the same cycle as a
  result, or later, is for a free that the result has not already taken out.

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
  its reset until the first set arrives. The counters cross the other way as a
  snapshot with the same kind of handshake.
