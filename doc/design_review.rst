Larawag-PWT design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only the faults that they
could show, each with a failing case. Those findings are DR-1 to DR-11. A
second reading of the plan after their fixes found R2-1 to R2-4. The
specification carries every fix below. A later change to the architecture gets
the same review, and its findings are added to this table.

The last column names testbench runs by their ``test`` setting, and the two
protocol models that ``make model`` checks.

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
