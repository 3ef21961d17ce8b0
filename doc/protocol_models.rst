Larawag-PWT protocol models
===========================

The replay and ordering rules of the matcher are checked in two Murphi models
with the rumur model checker. The message model, ``protocol/messages.m``,
follows the messages between the fabric, the matcher, the host and the snooper
one transaction step at a time. The pipeline model, ``protocol/pipeline.m``,
follows one slice clock edge by clock edge, together with the top units that
its outputs feed. Both models explore every reachable state at the smallest
size at which requests collide: one set of one slice, three ways, two lines
that map to that set, three writes and one snoop.

Running the models
------------------

Install rumur from its Debian package (``apt-get install rumur``) and run::

   make model

The target writes everything under ``build/protocol/``. For each run it copies
the model, sets the constants of that run, generates the verifier, compiles it
with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it with two threads and
a limit of 300 seconds. It prints one line per run and fails when a model as
written reports an error, when a broken variant passes or reports a different
violation, when a constant cannot be set, or when a run times out. Each run
leaves its log, with any counterexample trace, in ``build/protocol/NAME.log``.

To study a variant of your own, change the constants at the top of a model
(``WAYS``, ``LINES``, ``WRITES``, ``SNOOPS`` and the ``BREAK_`` switches) and
run rumur with the flags in ``protocol/protocol.mk``.

Message model
-------------

Every exchange between the fabric, the allocator, the slice, the top units and
the host is a message, and every receiver asserts that it expects what it
receives. An allocation must find its tag free, an answer must
find its tag in flight, the host must not already hold a tag that is sent
again, a result must find its snoop looked up, and a completion must belong to
an acknowledged write on the tag that it names. Wakes are the exception,
because a wake may arrive in any state and is ignored unless the tag is in
backoff with the wake's generation.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - What the model does
   * - write
     - fabric, allocator
     - Takes any free tag of the set and sets its busy bit.
   * - allocate
     - allocator, slice
     - In order. Compares the other ways and makes the write ready, or
       blocked behind the tail of its line with that way as predecessor.
   * - transmit
     - slice, host
     - Sends a ready write. The host holds it until it answers.
   * - acknowledge, retry
     - host, slice
     - In order, with any delay. An acknowledge writes the host memory when
       the host sends it.
   * - backoff, wake
     - slice, scheduler, slice
     - A retry without a waiting snoop leaves an entry with the flipped
       generation. Entries come back as wakes in any order.
   * - snoop, result
     - host, slice, snoop unit
     - The lookup promotes hits in backoff and sets their snoop-wait bits.
   * - release
     - slice, snoop and completion units
     - Shares one ordered queue with the results. Clears the way from waiting
       entries, presents the completion and clears the busy bit.
   * - snoop answer
     - snoop unit, host
     - Sent when the entry's mask is empty.

The host answers only writes that it holds, and it may retry a write any number
of times. The attempt count saturates at 3 and the generation flips on every
retry, so the state space stays finite.

The model leaves out the staging queue (a ready write may be sent at once), the
merge and its credits, the beats, byte enables and data memories (the value of
a write is its number), backoff times and classes (wakes come in any order),
more than one snoop, other sets and slices, resets and the register ring, and a
host that answers a tag that it does not hold.

Pipeline model
--------------

The model keeps every register of the slice's intake and snoop paths, the
per-tag table (state, generation, snoop wait, source, predecessor, tail), the
address memories, the busy map, the scheduler entries and the snoop table with
its masks. One rule is one clock edge. Separate rules offer the write and the
snoop of the next edge, which keeps the number of rule instances small, and the
edge itself chooses the answer, the wake and the grant of its cycle in every
combination. The table gives the cycles at the slice pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Intake (beat 0 on ``wr_*`` in ``t``)
     - Snoop (on ``snp_*`` in ``k``)
   * - ``t+1``, ``k+1``
     - Address write, read of the other ways
     - Read of all ways, unless beat 0 of an intake is in the same cycle
   * - ``t+2``, ``k+2``
     - Compare on the post-free state, write of ready or blocked
     - Compare on the post-free state, hit mask registered
   * - ``k+3``
     -
     - Promotion, snoop-wait bits, removal of the way freed in this cycle,
       result register loaded
   * - ``k+4``
     -
     - Result on the pins and at the snoop unit

An answer on ``rsp_*`` in cycle ``r`` takes effect in ``r+1``, and its release
is on the pins and at the snoop and completion units in ``r+2``. The snoop unit
applies a release that arrives in the cycle of the result or later. The
completion clears the busy bit, and the next allocation of the tag can follow
one cycle later. A write granted in ``g`` is in flight from ``g+1``.

The only stalls and bypasses are those of the specification: the post-free
compares, the window in which the slice removes freed ways from a result, the
same-cycle release at the snoop table, the retry that sees a snoop-wait bit
being set, allocation priority at the address memories, and the busy map
cleared on completion.

The model leaves out the attempt count (it changes no decision in the slice,
and the message model carries it), the staging queue (any ready write may be
granted, in any cycle), the data memories and beat 1 (apart from one line every
two cycles), the line reads of writes staged from the memories (so the model
never delays a snoop's read for one, which the block does by at most one cycle
per line read), the register stages in the top (set to none, equal for release and
result), and more than one snoop. The host may answer in the cycle after a
grant and a wake may arrive in the cycle after its retry, which is earlier than
the real block allows and so covers it.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Models
   * - A tag holds at most one write, and a live tag is busy
     - invariant
     - both
   * - A blocked write waits for a live write of its line
     - invariant
     - both
   * - Every line with live writes has a tail
     - invariant
     - both
   * - A completion belongs to an acknowledged write, once per write
     - assertion
     - both
   * - A write is never sent, or acknowledged, while an older write to its
       line is outstanding
     - assertion
     - both
   * - The host memory holds the last write of each line once all are
       complete
     - invariant
     - both
   * - A write that a snoop waits for is never in backoff
     - invariant
     - both
   * - A snoop waits only for writes whose release has not yet reached the
       snoop unit
     - invariant
     - both
   * - A snoop is answered only after every write that it found is
       acknowledged
     - assertion
     - both
   * - Every snoop is answered, and every write completes
     - liveness
     - both
   * - No state without a next state
     - deadlock (``--deadlock-detection stuck``)
     - message model

rumur checks a liveness property by showing that a state in which it holds can
be reached from every reachable state. That covers deadlock in the pipeline
model, where the clock rule is always enabled and the deadlock check cannot
fire.

Results
-------

The figures below come from ``make model`` on the development machine with two
threads. The state counts do not depend on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 1,159,642
     - 3,709,990
     - 38 s
     - no error
   * - ``pipeline``
     - 759,173
     - 2,705,569
     - 63 s
     - no error

The whole target, with the broken variants, takes about three minutes. Two
larger runs were tried outside the target and are too slow for it. With two
snoops, the pipeline model explored 7.49 million states in 310 s
without a violation, and its liveness proof was stopped after 400 s. The
message model with two snoops was stopped after 300 s at 16.4 million states.

Broken rules
------------

Each variant breaks one rule and must fail with the violation shown.

.. list-table::
   :header-rows: 1

   * - Run
     - Broken rule
     - Reported violation
   * - ``messages-predecessor``
     - An acknowledge releases every blocked write of its line (design review
       finding DR-1).
     - write sent while an older write to its line is outstanding
   * - ``messages-result-order``
     - Releases and results reach the top in separate queues.
     - a snoop waits only for writes not yet released
   * - ``messages-retry-snoop-wait``
     - A retry ignores the snoop-wait bit.
     - a write that a snoop waits for is never in backoff
   * - ``pipeline-intake-pre-free``
     - The intake compare reads the state before the cycle's free (DR-2).
     - a blocked write waits for a live write of its line
   * - ``pipeline-snoop-pre-free``
     - The snoop compare reads the state before the cycle's free (DR-3).
     - a snoop waits only for writes not yet released
   * - ``pipeline-release-window``
     - The slice keeps a way freed after the compare in the result, and the
       snoop unit ignores a release in the result's cycle.
     - a snoop waits only for writes not yet released
   * - ``pipeline-retry-same-cycle``
     - A retry misses a snoop-wait bit that is set in the same cycle.
     - a write that a snoop waits for is never in backoff

The two halves of the release window overlap at these latencies. With only
one of them broken (``BREAK_SLICE_WINDOW`` or ``BREAK_SAME_CYCLE_RELEASE``),
the pipeline model passes, with 764,057 and 759,173 states.

The run ``messages-wake-owner`` is not a broken rule. It turns on the check
that a wake ends only the backoff of the write whose retry made it, and it must
fail, because the specification allows a stale wake to end a later backoff
early (see below).

Decisions
---------

The specification leaves these points open. The models take the reading given
here, and the RTL must do the same.

- A retry flips the generation and raises the attempt count even when a
  waiting snoop makes the write ready at once.
- Allocation leaves the generation as it was, returns the attempt count to 0
  and clears the snoop-wait bit. The pipeline model clears the bit and stores
  the source in the cycle after beat 0 reaches the pins. The tag stays free in
  the per-tag state until the compare, so an answer, wake or snoop before then
  finds it free.
- The snoop state update (promotion and snoop-wait bits) is made in the cycle
  after the compare and reads the state of that cycle. A hit that a retry put
  into backoff in the compare cycle is therefore still promoted, and its
  backoff entry later gives a stale wake.
- The slice removes from a result only the way freed by an acknowledge in the
  update cycle, not every way that happens to be free.
- A tag can have more than one entry in the scheduler at once. Entries of an
  earlier write stay queued after a promotion, and a write keeps its own entry
  when a stale wake ends its backoff. The scheduler must not assume one entry
  per tag.
- Because the generation is one bit, a stale wake can end the backoff of a
  later write on the same tag before its backoff time. The model accepts this,
  as it changes only timing. In the cases found, W1 is retried, a snoop
  promotes it out of backoff, and W1 is acknowledged while its backoff entry is
  still queued. W2 takes the tag and is retried. Once a retry gives W2 the
  generation of W1's entry, after one or two retries depending on how often W1
  was retried, that entry wakes W2 before W2's own entry falls due.
- A release that reaches the snoop unit in the cycle of a result is for a way
  that the slice has already taken out of that result. Clearing it again does
  no harm.

Bench cases
-----------

Each counterexample met while the models were written is a scenario for the
testbench. Cycles are at the slice pins. At the top ports, sweep the answer
over a few cycles around the point given.

1. Three writes W1, W2 and W3 to one line take three ways of a set. Acknowledge
   W1. Only W2 may be sent, and W3 stays blocked until W2 is acknowledged.
   Repeat with a write to another line of the same set in between and with
   retries of W1 and W2. Check the order on ``tx_*`` and the host's final
   data.
2. W1 to line A is in flight. W2 to line A arrives with beat 0 in cycle ``t``,
   and W1's acknowledge is on ``rsp_*`` in ``t+1``, so it frees W1 in W2's
   compare cycle. W2 must be sent and completed.
3. W to line A is in flight, and a snoop to A arrives in ``k``. W's acknowledge
   is on ``rsp_*`` in ``k+1``, so W is free in the snoop's compare. The snoop
   must be answered exactly once, with ``snp_answer_hit`` at 0.
4. As case 3, with the acknowledge in ``k+2``, so W is freed in the update
   cycle and its release leaves with the result. The snoop must be answered
   exactly once, and W completed once.
5. The host acknowledges W and snoops its line before the acknowledge has
   taken effect, so the snoop finds W. The snoop must be answered exactly once
   and, with ``snp_answer_hit`` at 1, only after W's acknowledge.
6. A write is retried while a snoop waits for it. It must be sent again at
   once, without waiting for its backoff time.
7. A snoop finds W while W is ready, W is granted in the compare cycle, and
   W's retry is on ``rsp_*`` in ``k+2``, so it takes effect in the update
   cycle. W must be sent again at once.
8. W1 is retried one to three times, promoted by a snoop, perhaps retried
   again while the snoop waits, and acknowledged. W2 then takes W1's tag and
   is retried one to three times before W1's backoff entry falls due. W2 may
   be reissued before its backoff time. It must never be sent while an earlier
   transmission of it is unanswered, and it must be completed once.
