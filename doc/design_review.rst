Larawag-PWT design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only the faults that they
could show, each with a failing case. Those findings are DR-1 to DR-11. A
second reading of the plan after their fixes found R2-1 to R2-4. The
specification carries every fix below. A later change to the architecture gets
the same review, and its findings are added to this table.

The late ordering change was read in the same way, against Ordering flag
(late change) in the Larawag-PWT interface and in the Larawag-PWT
specification and against the rest of both documents. Its cases OF-1 to OF-11
were each driven in the patched bench, and none of them failed, so they stand
in the table as cases checked, with no fix.

The last column names testbench runs by their ``test`` setting, and the two
protocol models that ``make model`` checks. A case that the bench does not
reach names its run in Late ordering change: bench, models and mutants, under
Review of the change.

.. list-table::
   :header-rows: 1
   :widths: 14 32 9 30 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 Blocked writes to one line overtake each other
     - W1, W2 and W3 to one line take ways 0, 1 and 2 of a set, and W2 and W3
       are blocked. W1's acknowledge releases both, round robin sends W3 first,
       and the host keeps W2's data.
     - serious
     - Each tag holds a predecessor way and a tail bit. A new write blocks
       behind the tail of its line and takes the tail over, and an acknowledge
       releases only the write whose predecessor it ended.
     - ``test=same_line``, ``protocol/messages.m``
   * - DR-2 A write blocks behind a write freed in the same cycle
     - W2 compares the other ways in the cycle in which W1, to the same line,
       is acknowledged. W2 sees W1 in flight and becomes blocked after the only
       event that could release it, so its tag never frees.
     - serious
     - Every decision in the slice reads the per-tag state after that cycle's
       frees.
     - ``test=same_line``, ``protocol/pipeline.m``
   * - DR-3 A release overtakes the snoop hit that it clears
     - A write is acknowledged in the cycle of a snoop's compare. Its release
       reaches the snoop unit one register stage ahead of the hit, and the
       snoop waits forever. The snoop-wait bit also stays on the freed tag.
     - serious
     - Compares read the post-free state, and the slice takes ways freed after
       the compare out of the hit mask. Releases and results have equal stages
       to the snoop unit. Allocation clears snoop wait, and a retry sees a bit
       that is being set in the same cycle.
     - ``test=snoop_race``, ``protocol/pipeline.m``
   * - DR-4 ``snp_ready`` falls too late
     - With 15 entries in use, six hitting snoops are taken on consecutive
       cycles. The first fills the table, and the other five have promoted
       writes and set snoop-wait bits but find no entry.
     - serious
     - Every accepted snoop reserves an entry until its answer is presented,
       and ``snp_ready`` counts a snoop taken in the same cycle.
     - ``test=snoop_table``
   * - DR-5 Several snoop answers fall due in one cycle
     - Three snoops wait for one write, and its release makes all three due in
       the cycle in which a miss is due. The answer port has no ready.
     - moderate
     - Answers leave one per cycle, oldest first, each from its reserved entry.
     - ``test=snoop_table``
   * - DR-6 A core reset alone corrupts the restarted block
     - Tags are in flight when ``core_rst_n`` pulses. An old acknowledge
       completes a new write on a reused tag, the credit count reloads while
       old credits return, and the core runs on default values that the ring
       does not show.
     - serious
     - The link's tag and credit state is reset with the core. An answer for a
       tag not in flight is dropped and counted. The ring node sends the
       configuration when either domain leaves reset, and the ports stay not
       ready until it arrives.
     - ``test=core_reset``, ``test=ring_reset``, ``test=errors``
   * - DR-7 Offset bits defeat the compares
     - A write arrives with address 0x1044. A snoop of 0x1040 misses it while
       it is in flight, and a second write to the line at 0x1040 is not
       blocked.
     - moderate
     - Address bits [5:0] are ignored, a nonzero offset on intake is counted,
       and compares use address bits [45:13].
     - ``test=errors``
   * - DR-8 Tag counts other than 64 or 128 break the set index and the budget
     - 96 tags give 24 sets, which a 5-bit set index cannot address. At 64
       tags the round trip scales to 499 cycles and the way turnover to 512,
       which leaves the block about half of its planned share.
     - moderate
     - ``TAGS`` is 128 or 64, and 128 is kept unless the first synthesis
       forces 64.
     - First-synthesis cell count (``runs/``), ``test=workload`` with the
       round-trip goal
   * - DR-9 Backoff class 0 is never chosen
     - The attempt count was raised before the class was chosen, so a first
       retry went to class 1 and class 0 received only overflow.
     - moderate
     - The class is the attempt count before the retry raises it.
     - ``test=backoff``
   * - DR-10 The snoop target was counted between registers
     - The 8 cycles ran from the input register to the answer register, which
       is 9 cycles pin to pin once the far slice needs a repeater register in
       each direction.
     - serious
     - The limit is pin to pin. The pipeline takes 7 cycles, and the result
       and answer registers merge if repeaters are ever needed.
     - ``snoop_cycles`` figure of ``test=workload``
   * - DR-11 A per-slice rate of one line in four cycles throttles interleaved
       streams
     - Two sequential streams 4 KB apart alternate, so two consecutive lines
       go to each slice. The in-order intake waits for the second, and the
       block takes one line every three cycles.
     - serious
     - Data memory writes win over reads. The first fix, two lines in any
       eight cycles per slice, was replaced by the fix of R2-4.
     - ``test=interleave``
   * - R2-1 Delayed snoops have nowhere to wait
     - A snoop delayed at the address memories by allocation writes stays in
       the slice input register, and the next snoop to the slice overwrites
       it.
     - serious
     - Each slice has a 16-entry snoop queue. The top holds at most 16 snoops,
       so the queue can never overflow.
     - ``test=snoop_table``
   * - R2-2 The credit count reloads in mid-traffic
     - A ring reset or a write of ``TX_CREDITS`` while credits are out reloads
       the count, and the block sends beats for which the link has no room.
     - serious
     - The count is loaded only from the first configuration after a core
       reset. At start-up you program the ring first, then reset the core and
       the link together.
     - ``test=ring_reset``
   * - R2-3 A core reset between two beats misaligns later lines
     - The core resets after the first beat of a line. The fabric offers the
       second beat again, the intake takes it as a first beat, and every later
       line pairs the wrong beats.
     - serious
     - The intake pairs beats by ``in_last``. A beat with ``in_last`` at 1
       where a first beat is expected is discarded and counted.
     - ``test=core_reset``
   * - R2-4 A per-slice rate limit holds aligned streams to three cycles per
       line
     - Four interleaved streams with aligned addresses send four consecutive
       lines to one slice. A limit of two lines in eight cycles per slice holds
       the intake to one line every three cycles.
     - serious
     - No per-slice rate limit. The slice never stalls intake and stages up to
       four new lines straight from the intake beats, and the merge can grant
       one slice on every line slot.
     - ``test=streams``
   * - OF-1 Snoop on a write at count 3 in backoff (case checked)
     - A write retried three times waits in backoff. A snoop finds it, which
       promotes it and sets its snoop-wait bit at one edge, with the count
       still 3.
     - none
     - No fix needed. Nothing changes the count or the bit before the line
       read, which takes the mark, so the reissue carries the flag on both
       beats and its send returns the count to 0.
     - ``test=backoff`` (all 512 tags, flags ``0001001``),
       ``test=ring_reset``
   * - OF-2 Snoop at count 2, then a retry (case checked)
     - A write at count 2 is promoted and sent without the flag, and its next
       retry sends it at once. In a second form the write is in flight at
       count 2, and its retry is presented from 4 cycles before to 12 cycles
       after the snoop, so that it reaches the tag state before, with and
       after the hit.
     - none
     - No fix needed. A retry in the hit's cycle sees the bit as it is set,
       raises the count to 3 and makes the write ready at once. An earlier
       retry leaves it in backoff at count 3, where the hit promotes it.
       Either way the reissue carries the flag (``0001``).
     - ``test=backoff`` (each slice), run ``eco-bench-9`` (17 offsets)
   * - OF-3 Retry of the flagged reissue (case checked)
     - The flagged reissue is retried three more times while the snoop
       waits.
     - none
     - No fix needed. Each retry sends the write at once and makes no queue
       entry. The count runs 1, 2 and 3, and only the third reissue carries
       the flag again.
     - ``test=backoff``, ``test=snoop_race``
   * - OF-4 Stale wake after the flagged reissue (case checked)
     - The queue entry of the retry before the promotion carries the write's
       generation and falls due while the flagged write is ready, staged or
       in flight, and every second retry of that write gives it the entry's
       generation again.
     - none
     - No fix needed. A wake acts only on a write in backoff, and a write
       that a snoop holds never returns to backoff, because every retry with
       the snoop-wait bit set sends it at once. The wake changes neither the
       count nor the flag.
     - ``test=snoop_race`` (stale class 2 entry), ``test=backoff``
   * - OF-5 Snoop in the cycle of the acknowledge, and the reused tag (case
       checked)
     - A write at count 3 is acknowledged in the cycle in which a snoop's hit
       reaches the tag state. The hit sets the snoop-wait bit of the freed
       tag, whose count is still 3, so the free tag carries a mark. A new
       write then takes the tag and is retried.
     - none
     - No fix needed. A mark is read only from a staged tag, and allocation
       clears the count and the bit before the new write can be staged. The
       freed write gets no reissue, and the new one is sent without the flag
       (``00``).
     - ``test=snoop_race`` (acknowledge sweep)
   * - OF-6 Snoop in the cycle of the retry (case checked)
     - A write at count 3 in flight is retried in the cycle of the snoop's
       hit, and in a sweep from 4 cycles before to 12 cycles after the
       snoop.
     - none
     - No fix needed. The retry sees the hit of its own cycle, so the write
       is ready at once at count 3 and the reissue carries the flag
       (``00001``). A retry before the compare leaves the write in backoff,
       from which the hit promotes it.
     - ``test=snoop_race`` (retry sweep)
   * - OF-7 Core reset in mid-change (case checked)
     - The core reset is asserted 2 to 16 cycles after the snoop is taken, so
       it falls before the promotion, between the promotion and the line
       read, between the read and the send, or after the flagged send. In a
       second form four flagged lines are staged with no credits when the
       reset comes. A line and a snoop are offered in the first ready cycle,
       and the write on the same tag is brought to count 3 and snooped.
     - none
     - No fix needed. The counts, snoop-wait bits and slot marks have no
       reset, but every tag is free, the staging queue is empty, allocation
       writes the per-tag fields and each slot's mark is written with its
       beat 0. No flag leaves after the reset, and the new write is flagged
       only after three retries and a snoop (``0001``).
     - ``test=core_reset``, run ``eco-bench-9``
   * - OF-8 Ring reset in mid-change (case checked)
     - The ring reset pulses while four promoted writes are staged and sent,
       and ``BACKOFF0`` is read by a frame in the first ``ring_clk`` cycle
       after it.
     - none
     - No fix needed. The ring node and the configuration crossing hold no
       count or flag, so the flagged reissues leave as without the reset.
     - ``test=ring_reset``
   * - OF-9 Two slices at once (case checked)
     - 64 writes spread over the four slices are promoted in one batch, and
       their flagged lines are granted back to back. Every sweep runs on all
       four slices together, one cycle apart.
     - none
     - No fix needed. Each slice holds its own counts and marks, and the
       merge takes header bit 11 from the one slice that sends in a cycle, as
       it does every other header bit.
     - ``test=backoff``, ``test=snoop_race``
   * - OF-10 A write at count 3 that is ready, in flight or blocked (case
       checked)
     - A snoop is swept one cycle at a time across the wake and line read of
       a write at count 3, so that some hits fall in the read cycle itself.
       The in-flight write is OF-6. A second write to the line is blocked
       behind a write at count 3 in flight, and one snoop finds both.
     - none
     - No fix needed. A hit seen before the read flags this reissue
       (``00010``), and a hit in the read cycle or later flags the reissue
       after the next retry (``00001``), as the interface allows. The
       blocked write is at count 0. It is sent without the flag after the
       older write's acknowledge and flagged at its third retry (``0001``),
       after the older write's flag at its retry (``00001``).
     - ``test=snoop_race`` (wake sweep), run ``eco-bench-9``
   * - OF-11 The rule under random traffic, and nothing else changed (case
       checked)
     - Random traffic on 16 lines with 55% retries, backoffs of 16 to 60
       cycles, frequent snoops and credit stalls. A shadow of the rule, kept
       from retries, hits, frees, allocations and flagged sends, is compared
       with the mark at every line read, and the link beats are compared with
       those of the frozen RTL under the same traffic.
     - none
     - No fix needed. Every read matched the rule, and the beats matched the
       frozen RTL cycle for cycle in every bit but bit 11.
     - run ``eco-bench-10``
   * - OF-12 Turn-taking under random traffic (bench fault, fixed)
     - Under the traffic of OF-11, all four tags of a set are often held, for
       example by four writes to one line, one in its retries and three
       blocked behind it. The next write to that set waits at the head of the
       intake, and the line behind it waits with it. With seed 1, writes to line
       ``c8001`` hold slice 1 set 0, write 17 to the same line waits at the
       head, and write 18 (slice 1 set 1) waits behind it while write 6 is
       sent three times. The bench's turn-taking check took every accepted
       write as surely ready 20 cycles after its acceptance, and reported
       write 18 as passed over from cycle 1389.
     - none (bench)
     - No RTL change. The rule in the Larawag-PWT interface (Link transmit)
       covers a write that is ready to be sent, and a write that waits in the
       intake for a free tag of its set, or behind such a line, is not ready
       (Fabric intake, Where requests meet). The check now follows the
       allocator from the pins. It gives the intake's head line its tag, in
       order and at most one line every two cycles, once fewer than four
       older writes of its set are still open, and counts a new write only
       from that cycle. A monitor on the slices' tag states saw no tag sent
       three times while another tag of its slice was ready or staged, and
       a copy of the RTL that holds new writes back after each reissue fails
       the fixed check on every seed.
     - ``test=random_order`` (review copy), runs ``eco-bench-11`` to
       ``eco-bench-15``
