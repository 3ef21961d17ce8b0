Larawag-PWT interface
=====================

This document specifies what you see at the ports and registers of ``pwt_top``.
It is complete enough to verify the block from it, and the testbench is written
from it. Cycle numbers count ``core_clk`` cycles. "Cycle ``t`` at a port" means
the cycle in which a value is stable on the port before the rising edge that
samples it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 941 ps in the functional mode, 10 ns in scan shift.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released synchronously
       to ``core_clk`` through a two-stage synchronizer.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserted asynchronously, released
       synchronously to ``ring_clk`` within the ring inputs' budget (see the
       integration guide), so that the ring node works from the first
       ``ring_clk`` cycle that begins with ``ring_rst_n`` high (see Resets).
   * - ``scan_enable``
     - in
     - Scan shift enable. It also opens every clock gate, so that the whole
       chain shifts. Hold at 0 in functional operation.
   * - ``test_mode``
     - in
     - Bypasses both reset synchronizers, so that scan controls every
       register's reset. Hold at 0 in functional operation.
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - Scan chains 0 to 15 are in the slices (four each, slice 0 first),
       chains 16 and 17 in the top's ``core_clk`` domain, chain 18 in the
       ``ring_clk`` domain. ``scan_out`` is 0 in functional operation only
       after the chains are flushed, so do not rely on its value.

Every other port belongs to the ``core_clk`` domain except ``ring_in_*`` and
``ring_out_*``, which belong to ``ring_clk``.

Fabric intake (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - The block takes the beat in any cycle with ``in_valid`` and ``in_ready``
       both 1. ``in_ready`` comes straight from a register.
   * - ``in_last``
     - in
     - 1
     - 0 on the first beat of a line, 1 on the second.
   * - ``in_data``
     - in
     - 256
     - Bytes 0 to 31 of the line on the first beat, 32 to 63 on the second.
   * - ``in_byte_enable``
     - in
     - 64
     - Byte enables of the whole line, bit ``i`` for byte ``i``. Held equal on
       both beats; the block samples them on the first beat.
   * - ``in_address``
     - in
     - 46
     - Byte address. Bits [5:0] are ignored. Sampled on the first beat.
   * - ``in_source``
     - in
     - 8
     - Source of the write, returned on its completion. Sampled on the first
       beat.

A line is two beats, a first beat with ``in_last`` at 0 and a second with
``in_last`` at 1. The intake pairs beats by ``in_last``, never by counting:

- A beat with ``in_last`` at 1 that arrives where a first beat is expected is
  taken and discarded. It gets no tag and no completion, and ``ERR_BEAT``
  counts it. This is the beat that the fabric still holds when a core reset
  fell between the two beats of a line.
- A beat with ``in_last`` at 0 that arrives where a second beat is expected
  replaces the held first beat, and ``ERR_BEAT`` counts the dropped one.
- A nonzero ``in_address[5:0]`` on a first beat is counted in ``ERR_OFFSET``.
  The line is handled as if the offset were 0.

Each accepted line is a write. It gets a tag, goes out on ``tx_*``, and ends
with exactly one completion on ``cpl_*`` once the host acknowledges it.

``in_ready`` is 0 while the core is in reset and after it, until the first
configuration after the reset has arrived from the ring (see Resets).
``in_ready`` also falls when the line at the head of the intake waits for a
free tag in its set. The intake holds two lines, so a few beats can still be
taken after that. At all other times ``in_ready`` is 1, except in the 6 cycles
after such a line takes its tag.

Completions (east edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - One completion. There is no ready: the fabric takes one every cycle.
   * - ``cpl_source``
     - out
     - 8
     - The ``in_source`` of the completed write.

A completion is presented no more than 8 cycles after the acknowledge that
causes it is presented on ``rsp_*``. Completions follow the order of their
acknowledges.

Link transmit (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tx_valid``
     - out
     - 1
     - A beat is sent. There is no ready: the beat uses one link credit.
   * - ``tx_data``
     - out
     - 256
     - Line bytes 0 to 31 on beat 0, 32 to 63 on beat 1.
   * - ``tx_byte_enable``
     - out
     - 32
     - Byte enables of the beat's 32 bytes.
   * - ``tx_header``
     - out
     - 32
     - See the table below.
   * - ``tx_credit``
     - in
     - 1
     - The link returns one beat credit in each cycle in which it is 1.

.. list-table:: ``tx_header``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [8:0]
     - tag
     - ``{slice[1:0], way[1:0], set[4:0]}``, with slice equal to address bits
       [7:6] and set equal to address bits [12:8].
   * - [9]
     - beat
     - 0 on the first beat, 1 on the second.
   * - [10]
     - reissue
     - 1 when the write has been retried before, 0 on its first transmission.
   * - [11]
     - order
     - Ordering flag, reserved and always 0 in the frozen design. The late
       change sets it as described under Ordering flag (late change).
   * - [31:12]
     - address
     - Line address bits [25:6] on beat 0, bits [45:26] on beat 1.

The two beats of a line are always sent in consecutive cycles. The block holds a
credit count, loaded from ``TX_CREDITS`` (see Resets), and starts a line only
while it holds at least two credits. Each beat uses one. The count never goes
below 0, so at most ``TX_CREDITS`` beats are ever unanswered by credits.

Writes to one line are sent in the order in which they were accepted on
``in_*``, and a write is never sent while an older write to the same line is
still unacknowledged. Writes to different lines may be sent in any order, but a
slice serves its writes in turn: while one of its writes is ready to be sent,
no other write of the same slice is sent three times.

When no older write to its line is outstanding, credits are available and no
other write is waiting to be sent, a write's first beat appears on ``tx_*``
within 20 cycles of the cycle in which its second beat was taken. This bounds
the block's own share of the tag occupancy (see the specification).

A write that waits to be read from the memories (a reissue, or a write released
from blocked or promoted by a snoop) is delayed beyond the bounds in this
document by up to two cycles for each line taken for its slice meanwhile,
because intake writes take the slice's memories first.

Host responses (west edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rsp_valid``
     - in
     - 1
     - An answer. Always accepted, one per cycle at most.
   * - ``rsp_tag``
     - in
     - 9
     - The tag of the answered write.
   * - ``rsp_retry``
     - in
     - 1
     - 0 for an acknowledge, 1 for a retry.

An acknowledge of a tag in flight (from 4 cycles before its first beat appears
on ``tx_*`` until it is answered) ends the write. Its completion follows on
``cpl_*`` and the tag becomes free. An answer presented 1 to 4 cycles before
the first beat therefore answers that transmission.

A retry of a tag in flight puts the write into backoff. The write keeps its
tag, and its retry count (0 to 3, saturating, and restarted by the late change
as described under Ordering flag) rises by one. It is sent again
after the backoff time of its class, where the class is the retry count before
this retry. A retry therefore waits ``BACKOFF0`` the first time, ``BACKOFF1``
the second, and so on, with ``BACKOFF3`` for every retry after the third. The
wait is counted from the cycle in which the retry reaches the scheduler, so a
reissue's first beat appears between ``BACKOFFn`` and ``BACKOFFn + 40`` cycles
after the retry is presented, when credits are available and the class queue
is not full. Each class queue is a FIFO, so after ``BACKOFFn`` is lowered a
retry can also wait until the entries queued before it with the old value fall
due. When the class queue is full (128 retries), the retry uses the next class
with room (class+1 up to 3, then class-1 down to 0) and that class's backoff. When
all four queues are full, the write is sent again at once.

A queue entry that a snoop made stale (the write was promoted and sent before
its backoff ended) stays queued until it falls due. The generation bit is one
bit, so such an entry can match the same tag again after a later write to the
tag has been retried, and then ends that write's backoff early. A reissue can
therefore come before ``BACKOFFn`` on a tag that a snoop promoted while it had
a queued entry. Every retry still leads to exactly one reissue.

An answer for a tag that is not in flight (free, waiting to be sent, or in
backoff) changes nothing and is counted in ``ERR_ANSWER``.

Snoops (west edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``snp_valid``
     - in
     - 1
     - A snoop is offered.
   * - ``snp_ready``
     - out
     - 1
     - The snoop is taken in a cycle with ``snp_valid`` and ``snp_ready`` both
       1. Comes straight from a register.
   * - ``snp_id``
     - in
     - 8
     - Returned with the answer.
   * - ``snp_address``
     - in
     - 46
     - Byte address of the line. Bits [5:0] are ignored.
   * - ``snp_answer_valid``
     - out
     - 1
     - One answer. There is no ready.
   * - ``snp_answer_id``
     - out
     - 8
     - The ``snp_id`` of the answered snoop.
   * - ``snp_answer_hit``
     - out
     - 1
     - 1 when the snoop found at least one write to its line and waited for it.

The block holds up to 16 snoops. ``snp_ready`` is 1 in a cycle exactly when
fewer than 16 of the snoops taken in earlier cycles were unanswered at its
start, so every taken snoop is answered exactly once. ``snp_ready`` is 0 while the core is in reset and until the first
configuration after it has arrived.

A snoop looks up its line among the writes held by the block. Each write that
it finds is a hit:

- A hit on a write in backoff makes it eligible to be sent at once, without
  waiting for its backoff time.
- A write that is retried while a snoop waits for it is sent again at once.
- The answer has ``snp_answer_hit`` at 1 and is presented only after every
  write found has been acknowledged, within 8 cycles of the last of those
  acknowledges, plus one cycle for each other answer presented meanwhile.

"At once" means that the first beat appears within 24 cycles of the snoop, or
of the retry, when credits are available and no other write is waiting to be
sent.

A snoop that finds nothing is answered with ``snp_answer_hit`` at 0. Without
contention, the answer of such a miss is presented no later than 8 cycles
after the snoop (7 in this design). A snoop is delayed (contention) by
allocations in its slice, by older snoops to its slice, by one cycle for each
write that its slice reads from the memories to send, or by another answer
presented in the same cycle.

Answers are presented one per cycle. When several are due in one cycle, the
oldest snoop is answered first, and the rest follow in order of their
acceptance.

Ordering flag (late change)
---------------------------

The host's protocol review asks for one late change, which uses the reserved
bit ``tx_header[11]``. A write that has been retried three times and is then
found by a snoop is sent again with the ordering flag at 1, and its retry count
starts again at 0. This section describes the block with the change. The rest
of this document holds for it unchanged.

Two terms fix the rule. The retry count of a write counts its retries since the
write was accepted or since its last reissue with the flag, and stays at 3 once
it gets there. A snoop holds a write from the lookup that finds it until the
write's acknowledge, which is also the earliest point at which that snoop can
be answered.

A reissue carries the flag on both beats when, as the block reads the write's
line to send it, the retry count is 3 and a snoop holds the write. That reissue
returns the count to 0. A first transmission never carries the flag, and the
flag changes nothing else in the block: reissue bit, timing and order are
those of any reissue.

In normal operation a write is retried three times and waits in backoff at
count 3. A snoop finds it, and it is sent again at once with the flag, at
count 0 from then on. The snoop waits for its acknowledge, so each further
retry sends it again at once without a backoff. The third such retry brings the
count back to 3, and that reissue carries the flag again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A snoop finds a write in backoff at count 3
     - The write is sent again at once with the flag. Its count is 0.
   * - A snoop finds a write in backoff at count 2 or less
     - The write is sent again at once without the flag, and its count is
       unchanged. A retry while the snoop waits raises the count, and the
       retry that brings it to 3 sends the write again at once with the flag.
   * - A snoop finds a write at count 3 that waits to be sent (woken from
       backoff, or waiting for credits)
     - The order is free. The flag goes on this transmission, or, if the
       block had already read the line, on the reissue after the write's next
       retry. An acknowledge instead ends the write without a flag.
   * - A snoop finds a write at count 3 in flight
     - The snoop causes no reissue. A retry sends the write again at once
       with the flag, and an acknowledge ends it without one. This holds for a
       retry presented before, with or after the snoop's lookup, because the
       write is then either promoted from backoff or retried while held.
   * - A snoop finds a write blocked behind an older write to its line
     - A blocked write has never been sent, so its count is 0 and it gets no
       flag. Its later retries count from 0 while the snoop waits.
   * - The flagged reissue is retried
     - The snoop still holds the write, so it is sent again at once without
       the flag, and its count becomes 1. The class of that retry is 0, but no
       backoff queue entry is made. The third retry after the flag gives the
       flag again.
   * - The flagged reissue is acknowledged
     - The write completes as usual, and the snoop is answered after the
       acknowledge.
   * - The backoff entry that the promotion left queued falls due
     - The stale wake finds the write waiting to be sent, in flight, or
       already freed, and changes nothing: no extra reissue, and no change to
       the count or the flag. On a tag that a later write has taken, it can end
       that write's backoff early as described under Host responses. The later
       write starts at count 0.
   * - A snoop and the acknowledge of a write at count 3 within the windows of
       Where requests meet
     - Whether or not the snoop finds the write, no reissue follows, so no
       flag is sent. A write that takes the freed tag starts at count 0
       without the flag.
   * - A core reset between the snoop and the flagged reissue, or later
     - The write is dropped with its count, and no flag leaves after the reset.
       A write accepted after the reset starts at count 0. A beat and a snoop
       offered in the first ready cycle are taken, as after any core reset.
   * - A ring reset between the snoop and the flagged reissue
     - The count and the flag are not affected, and the flagged reissue is
       sent as without the reset. Frames after the reset are handled as
       described under Resets.

Registers
---------

The register ring is byte serial, 8 bits wide, on ``ring_clk``. The block is one
node on the ring.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A ring byte is present.
   * - ``ring_in_data``
     - in
     - 8
     - The byte.
   * - ``ring_out_valid``
     - out
     - 1
     - A ring byte leaves, exactly one ``ring_clk`` cycle after it entered.
   * - ``ring_out_data``
     - out
     - 8
     - The byte.

A frame is four bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
at 1:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Command: bit 7 is 1 for a request and 0 for a response, bit 6 is 1 for a
       write and 0 for a read, bits [5:0] are the node number.
   * - 1
     - Register address.
   * - 2
     - Data bits [15:8].
   * - 3
     - Data bits [7:0].

The node number of this block is 1. Every byte is passed on one cycle later. A
request whose node number is 1 is turned into a response: bit 7 of byte 0 is
cleared, a write updates the register, and a read replaces bytes 2 and 3 with
the register's value. A write leaves bytes 2 and 3 as they were. Any other
frame passes unchanged and does nothing. A frame cut short by a gap in
``ring_in_valid`` writes no register, and its bytes before the gap leave as
those of a whole frame. A write to a read-only or unused address does nothing, and a read
of an unused address returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Description
   * - 0x00
     - ``BACKOFF0``
     - read, write
     - 64
     - Backoff of class 0 in ``core_clk`` cycles, 16 bits.
   * - 0x01
     - ``BACKOFF1``
     - read, write
     - 256
     - Backoff of class 1.
   * - 0x02
     - ``BACKOFF2``
     - read, write
     - 1024
     - Backoff of class 2.
   * - 0x03
     - ``BACKOFF3``
     - read, write
     - 4096
     - Backoff of class 3.
   * - 0x04
     - ``TX_CREDITS``
     - read, write
     - 16
     - Link beat credits at start, bits [7:0]. Bits [15:8] read 0.
   * - 0x08
     - ``ERR_ANSWER``
     - read
     - 0
     - Answers for a tag that was not in flight, saturating at 0xFFFF.
   * - 0x09
     - ``ERR_OFFSET``
     - read
     - 0
     - First beats with a nonzero ``in_address[5:0]``, saturating.
   * - 0x0A
     - ``ERR_BEAT``
     - read
     - 0
     - Beats discarded by the intake, saturating.
   * - 0x0C
     - ``LINES``
     - read
     - 0
     - Lines accepted, wrapping at 16 bits.
   * - 0x0D
     - ``RETRIES``
     - read
     - 0
     - Retries of a tag in flight, wrapping.
   * - 0x0E
     - ``SNOOPS``
     - read
     - 0
     - Snoops accepted, wrapping.
   * - 0x0F
     - ``STATUS``
     - read
     - 0
     - Bit 0 is 1 when the core has its configuration and its ports are
       ready. Bits [15:1] read 0.

The read-only registers live in the ``core_clk`` domain and reach the ring as
periodic snapshots, so a read can return a value up to 64 ``core_clk`` cycles
plus 8 ``ring_clk`` cycles old. They are cleared by a core reset. For 64
``core_clk`` cycles plus 16 ``ring_clk`` cycles after a ring reset ends, a read
can return a snapshot as old as the ring reset. Each event is counted within 8
``core_clk`` cycles of its cycle at the ports.

Configuration values (``BACKOFF0`` to ``BACKOFF3`` and ``TX_CREDITS``) cross to
``core_clk`` as one set. A set is sent after each write to one of them, and
again whenever either domain leaves reset. A set reaches the core within 16
``ring_clk`` cycles of the last byte of the frame that wrote it, or of the end
of a ring reset. The backoff values take effect for retries that reach the
scheduler after the set arrives, behind the entries already queued in their
class (see Host responses). ``TX_CREDITS`` is used
only from the set that the ring node sends in answer to the core after a core
reset, which holds every value written before the core left reset. Later sets do not
change the credit count, so a ring reset or a rewrite of the same value in
mid-traffic cannot hand out credits that the link does not have.

Resets
------

Reset the link's tag and credit state together with ``core_rst_n``. Otherwise a
stale answer can match a reused tag.

To change ``TX_CREDITS``: write it over the ring, then reset the core and the
link together.

A core reset alone (``core_rst_n`` low, ``ring_rst_n`` high):

- drops every write, line and snoop without a completion or an answer;
- holds ``in_ready`` and ``snp_ready`` at 0, and ``tx_valid``, ``cpl_valid``
  and ``snp_answer_valid`` at 0, from the cycle after the reset is asserted
  until the ports are ready again;
- clears the counters;
- after the reset ends, waits for the ring node to send the configuration
  again. ``in_ready`` and ``snp_ready`` rise within 64 ``core_clk`` cycles plus
  16 ``ring_clk`` cycles of the end of the reset, counted from the later
  release when the ring was in reset too, and a beat or snoop offered in the
  first cycle in which they are 1 is taken.

A line of which only the first beat was taken when the reset came is lost with
the rest. Its second beat, offered again by the fabric after the reset, is
discarded as described under Fabric intake.

A ring reset alone (``ring_rst_n`` low, ``core_rst_n`` high):

- returns the configuration registers to their reset values and drops a frame
  in progress. ``ring_out_valid`` is 0 while the ring is in reset;
- lets traffic on every ``core_clk`` port go on. The backoff values return to
  their reset values for later retries, and the credit count is unchanged;
- after the reset ends, handles a frame that starts in the first ``ring_clk``
  cycle that begins with ``ring_rst_n`` high and passes it on whole. A frame
  that started while ``ring_rst_n`` was low does nothing, and its bytes after
  the release pass unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more writes to one line
     - Sent one at a time in acceptance order. Each waits for the acknowledge
       of the one before, through any number of its retries. A write released
       by that acknowledge is sent within 24 cycles of it, when credits are
       available and no other write is waiting to be sent.
   * - A write's line is in a set whose four tags are busy
     - The write waits at the head of the intake, and ``in_ready`` falls when
       the intake is full. Lines behind it wait too.
   * - A snoop and a write to its line, accepted within 24 cycles of each
       other, or a snoop and a write still in the block but not yet sent
     - The order is free. If the snoop finds the write, its answer waits for
       that write's acknowledge.
   * - A snoop and a write that was accepted at least 24 cycles before the
       snoop was presented and sent before it, and is acknowledged after the
       snoop's lookup
     - The snoop finds the write. ``snp_answer_hit`` is 1, and the answer is
       presented after that acknowledge. Without contention the lookup comes
       early enough that every such write acknowledged 4 or more cycles after
       the snoop is found.
   * - A snoop and a write whose acknowledge is presented within 3 cycles of
       the snoop, or later under contention
     - The order is free. The answer never waits for a write that was already
       free when the snoop was looked up.
   * - A snoop and a write in backoff
     - The write is sent again at once, and the answer waits for its
       acknowledge.
   * - A retry while a snoop waits for the write
     - The write is sent again at once. No backoff.
   * - A wake from backoff and a promotion by a snoop
     - The write is sent once. The later of the two changes nothing.
   * - A snoop and the line read of a write at count 3 (late change)
     - The order is free. See Ordering flag (late change).
   * - Two or more snoop answers due in one cycle
     - One per cycle, oldest first.
   * - An acknowledge and a retry for one tag
     - Only the first answer for a tag in flight counts; the next one finds it
       not in flight and is counted in ``ERR_ANSWER``.
   * - A core reset between the two beats of a line
     - The first beat is dropped. The second, offered again after the reset,
       is discarded and counted.
   * - A ring reset or a write of ``TX_CREDITS`` in mid-traffic
     - The credit count is unchanged until the next core reset.
