Bench, coverage and mutants
===========================

Run ``function-1`` is ``signoff run signoff/pwt_top.toml --only
lock,design,bench,coverage,mutants`` at commit ``34d8afd``. The same bench runs
at the slice level through ``dut.u_slice0`` to ``dut.u_slice3``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs
     - PASS, 7.5 s of simulation in all
   * - ``cycles_per_line`` (workload)
     - 2.000
   * - ``round_trip_cycles`` and ``tags_per_slice``
     - 999 and 128, a tolerated round trip of 999 cycles
   * - ``snoop_cycles``
     - 7
   * - ``interleave_cycles_per_line`` and ``streams_cycles_per_line``
     - 2.000 and 2.000
   * - coverage
     - PASS, 99.7% of lines and 98.0% of branches
   * - mutants
     - FAIL, 23 of 30 caught (76.7%, the bar is 85%); control 85.0%

The first bench runs failed in every test on register frames. The ring
master drove its pins from tasks that resume after an event control, and
Verilator did not settle the node's combinational decode of those pins before
the next ``ring_clk`` edge, so the data lagged the valid by one cycle. The
ring master now drives the pins from a clocked process, as the core-side
models do. The ring node was also made to hold ``ring_out_valid`` at 0 during
a ring reset, as the interface requires.

The survivors sit in one slice's or one tag's copy of the logic (for example
the attempt saturation of slice 1, the blocked-state compare of tag 85 in
slice 3, the snoop queue pointer of slice 1) or in the credit count's top
bit. Each needs a test that exercises that feature on every slice and tag.

Second pass
-----------

Run ``function-2`` repeats the mutant and coverage checks at both levels at
commit ``3b89834``, after the bench was made to exercise each feature on every
slice and on every way of every set.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``function-1``
     - ``function-2``
   * - Top mutants, all (bar 85%)
     - 23 of 30 (76.7%)
     - 27 of 30 (90.0%)
   * - Top mutants, control (bar 70%)
     - 17 of 20 (85.0%)
     - 19 of 20 (95.0%), one more proved equivalent
   * - Slice mutants, all
     - 22 of 30 (73.3%), in CI at ``bea74f2``
     - 29 of 30 (96.7%)
   * - Slice mutants, control
     - not recorded
     - 20 of 20 (100%)
   * - Top coverage, lines and branches
     - 99.7%, 98.0%
     - 99.7%, 98.0%
   * - Slice coverage, lines and branches
     - not recorded
     - 100%, 100%
   * - Bench run time, twelve runs
     - 7.5 s
     - 12.3 s

Four survivors are left and each is listed here as a known weakness of the
bench. Queue 3's full flag can rise falsely for one cycle when a push and a pop
meet at 127 entries, which no test lands on. A one-cycle delay of a wake that
is already due when queued stays inside the 40-cycle reissue window. Two
mutants of the configuration crossing only add or shorten configuration sets
that carry the same values, which the ports cannot see. In the slice, the
byte-enable memory on the inverted clock reads the same data one edge later,
which is equivalent cycle by cycle because nothing else reads it in between.

Gate simulation from random starts
----------------------------------

Run ``function-3`` ran signoff's gate simulation on the slice's synthesized
netlist and on its clock-tree database before routing. Every run passed from
the all-ones start and failed from random starts 1 to 3::

    fail synth/test=errors: fails from seed1, seed2, seed3: BENCH FAIL 1 errors, first at cycle 3084: host memory at line 000009011a differs from the acknowledged writes

The RTL failed the same way under ``+verilator+rand+reset+2``, so the netlist
was not the cause. The failing line had one partial write (the upper 32
bytes), and the host model and the reference model each held different
random bytes in the lower half. Both read a line's old value through a
conditional whose read branch Verilator evaluates even for a missing line,
and that read creates the entry with a random value from a random start. The
two models now read a line only after testing that it exists. All twelve runs
then passed on the RTL from random starts 1 and 2, and gate simulation passed
24 of 24 items on both netlists (commit ``cdb8ef4``).

Third pass
----------

Run ``function-4`` repeats the bench, coverage and mutant checks at both
levels with four stronger checks in the bench. The RTL is unchanged. The
figures before are those of the whole sign-off runs ``signoff-top-1`` and
``signoff-slice-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``function-4``
   * - Top mutants, all (bar 85%)
     - 27 of 30 (90.0%)
     - 30 of 30 (100%)
   * - Top mutants, control (bar 70%)
     - 19 of 20 (95.0%), one more proved equivalent
     - 20 of 20 (100%), one more proved equivalent
   * - Slice mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%), the survivor equivalent as shown below
   * - Slice mutants, control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - Top coverage, lines and branches
     - 99.7% (1037 of 1040), 98.0% (388 of 396)
     - 99.7% (1037 of 1040), 98.0% (388 of 396)
   * - Slice coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Simulated time of the twelve top runs
     - 117 us
     - 121 us
   * - Wall time of ``backoff``, ``credits`` and ``ring_reset``
     - 3.3 s, 0.9 s, 0.3 s
     - 4.3 s, 1.5 s, 0.8 s
   * - Wall time of the twelve top runs
     - 11.9 s
     - 11.9 s

Each new check was first seen to fail on a hand-made copy of the RTL with the
mutant in it, and then caught signoff's own mutant.

Mutant 10 (``entry_due`` stuck at 0) woke a retry one cycle late when its due
time had passed before it was queued. The quiet retries with ``BACKOFF0`` of
0, 2 and 5 in the ``backoff`` run must now put 5 exactly 3 cycles after 2,
because the entry and head registers are the only floor under the wake. The
RTL gives 20, 20 and 23 cycles, the mutant 21, 21 and 23::

    BACKOFF0 5 in slice 0 reissued 23 cycles after the retry, BACKOFF0 2 21

Mutant 5 lets queue 3's full flag rise when a push and a pop meet at 127
entries. A new step at the end of the ``backoff`` run takes 160 writes to
attempt 3 with quick retries and presents their fourth retries every other
cycle with ``BACKOFF3`` at 255. Each entry then falls due in the cycle in
which the 128th entry behind it is pushed, so the queue meets a push and a
pop at 127 entries 33 times and never fills. On the RTL every fourth
retry comes back after 273 cycles. With the mutant the flag rises, the next
retry spills into class 2, and it comes back early::

    fourth retries reissued 25 to 297 cycles after the retry

Mutant 23 (the ask synchronizer stuck at 1) makes the ring node send sets
back to back, so during a core reset it holds a set that it began before any
later write. The ``credits`` run now writes ``TX_CREDITS`` 255 while the core
is held in reset and the ring is idle, and the count must come from the set
that carries the write. The RTL sends 254 beats and the mutant 16::

    16 beats sent on 255 credits with none returned, expected 254

Mutant 97 leaves the acknowledge out of the start of a set, so the node
raises a new request as soon as it drops the old one and the next request
lasts one ring cycle. The ``ring_reset`` run now writes ``BACKOFF0`` 200 and
300 in back-to-back frames while retries arrive every other cycle. The second
set must reach the scheduler at least five ring cycles after the first. The
RTL gives 64 cycles (six ring cycles) and the mutant 44::

    second configuration set 44 cycles after the first, inside one four-phase handshake

The slice's survivor puts the byte-enable memory on the inverted clock. With
the project's macro model it changes no port in any cycle. The memory's
inputs come from rising-edge registers, so the falling edge samples the same
address, enable and data half a cycle sooner, and every read still sees every
earlier write. Only a read changes ``rd_out``. The slice reads the memory for
a line's first beat alone and takes the data at the second rising edge after
the read. That read sets ``reader_first_done``, so the next cycle holds no
read and ``rd_out`` has the same value at that edge in both cases. The
argument rests on the model holding ``rd_out`` in write cycles. A macro that
drove the written word onto ``rd_out`` would make the mutant visible. The
twelve runs also passed with the mutant and a check for reads in consecutive
cycles.

The changed runs passed on the RTL from random starts 1 and 2. Gate
simulation was not repeated with the new bench.

A trial of the interface's start-up order, run outside the bench, loaded 16
credits where 8 had been written. The bench now runs that order, and the RTL
was changed for it, as described under Start-up order.

Start-up order
--------------

Run ``tb-startup-1`` is ``signoff run signoff/pwt_top.toml --only
bench,mutants,coverage`` on the RTL of commit ``34de890``, with the
interface's start-up order added to the bench as the last step of the
``core_reset`` run.

The step asserts both resets, releases the ring, writes ``BACKOFF0`` to
``BACKOFF3`` as 180, 120, 240 and 300 and ``TX_CREDITS`` as 8, and then
releases the core and the link together. A write offered through the reset is
retried once in every class, and each reissue must come between ``BACKOFFn``
and ``BACKOFFn + 40`` cycles after its retry. The link then withholds every
credit, and the block must send exactly 8 beats. The model checks every beat
against the 8 credits, and the step times ``in_ready`` and ``snp_ready``
against the interface's 64 ``core_clk`` cycles plus 16 ``ring_clk`` cycles,
which is 220.2 ns at 941 ps.

On the RTL of commit ``cdf7240`` the run failed. The ring node began a set
with its reset values as it left reset and held it while the core was in
reset. The core took that set as soon as it left reset, with 16 credits and a
``BACKOFF0`` of 64::

    retry 1 after start-up reissued after 82 cycles, BACKOFF0 was written 180
    16 beats sent on TX_CREDITS 8 written before the core left reset, expected 8

The set now carries a bit that marks a set the ring node started after it saw
the core's ask. The core raises its ask only while no set is in flight, and it
takes its credit count and readies its ports only on a marked set. A stale set
is still acknowledged, which adds one handshake to the start-up. The same
change covers a ``TX_CREDITS`` write made during a core reset after another
configuration write. The readiness check was seen to fail on a copy of the RTL
whose ring node sees the ask 20 ring cycles late (257.4 ns against 220.2 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``tb-startup-1``
   * - ``core_reset`` run
     - FAIL, 76 errors
     - PASS
   * - Ports ready after the start-up reset
     - 4 cycles
     - 60 cycles (56.9 ns)
   * - Reissues after BACKOFF0 to BACKOFF3 of 180, 120, 240, 300
     - 82, 138, 258, 318
     - 198, 138, 258, 318
   * - Beats sent with every credit withheld
     - 16
     - 8
   * - The other eleven runs
     - PASS
     - PASS
   * - Top mutants, all (bar 85%)
     - 30 of 30 (100%)
     - 29 of 30 (96.7%), mutant 23 survives
   * - Top mutants, control (bar 70%)
     - 20 of 20 (100%), one more proved equivalent
     - 20 of 20 (100%), one more proved equivalent
   * - Top coverage, lines and branches
     - 99.7% (1037 of 1040), 98.0% (388 of 396)
     - 99.7% (1037 of 1040), 98.0% (388 of 396)
   * - Wall time of the twelve top runs
     - 11.9 s
     - 12.5 s

The bench rows before are the new bench on the RTL of ``cdf7240``, and the
mutant, coverage and wall-time rows are those of ``function-4``.

Mutant 23 (the ring node's ask synchronizer stuck at 1), which the ``credits``
run caught before, now survives. It makes the node send sets back to back, all
of them marked. The core still takes a set only while it asks, and it asks only
when no set is in flight, so a marked set that began before the ask is taken
only if its request reaches the core within a few cycles after the ask rose.
It then differs from the set that the RTL takes only if a configuration write
landed in those few ring cycles, and the interface does not say which value
such a write gives. A test would have to fix that value to catch the mutant,
so it is left as a survivor.

The ``core_reset`` run also passed on the RTL from random starts 1 and 2. The
slice's mutant and coverage checks and gate simulation were not repeated.

First ring frame after a ring reset, and line reads under snoops
----------------------------------------------------------------

Two bench cases were added with the mends of the ring node's release and of
the slice's memory arbitration. Each was run on the RTL before its mend (commit
``9eecff9``) and after it.

Run ``tb-ring-release-1`` is the ``ring_reset`` run with 16 ring resets alone in
mid-traffic, held for 1 to 6 ``ring_clk`` cycles and released 1, 50, 150 or
300 ps after a rising edge. In each one a read, a write or a frame for another
node starts in the first cycle that begins with ``ring_rst_n`` high, or a frame
is on ``ring_in_*`` as the reset rises, and every output cycle is compared with
the byte and valid that the interface gives. The existing step after
``reset_pulse`` started its frame in the second cycle, which is why it had
passed. On the old RTL the run failed with 50 errors::

  frame 81 00 00 00 from cycle 1, ring reset 1 cycles, released 1 ps after an edge: ring_out_valid 0 in cycle 2, expected 1
  ERROR cycle 4104: ring byte 0 of frame 81 00 00 00 never left
  ERROR cycle 4700: register 00 (after a frame that started in ring reset) reads abcd, expected 0040
  ERROR cycle 5316: frame 81 01 5a a5 from cycle 0, ring reset 2 cycles, released 50 ps after an edge: ring_out_data 01 in cycle 3, expected 5a

Run ``tb-snoop-stream-1`` is the ``snoop_race`` run with a snoop in every cycle
to one slice at a time, each a miss, with ``BACKOFF0`` 100, ``TX_CREDITS`` 64
and credits back 3 cycles after each beat. A write retried 20 cycles after its
first beat must be reissued 100 to 140 cycles after the retry, and a write
blocked behind the one before it on its line must be sent within 24 cycles of
that one's acknowledge. On the old RTL it failed with 16 errors, four in each
slice::

  ERROR cycle 5501: write 205 (line 0000148024, tag 009(s0 w0 set9)) not reissued within 781 cycles of its retry, with a snoop in every cycle
  ERROR cycle 6960: write 207 (line 00001480c4, tag none) not sent within 806 cycles of the acknowledge before it, with a snoop in every cycle

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL before the mends
     - RTL after the mends
   * - ``ring_reset`` run
     - FAIL, 50 errors
     - PASS, 57 bytes and 100 idle cycles compared
   * - ``snoop_race`` run
     - FAIL, 16 errors
     - PASS
   * - Reissue after the retry, each slice, under the snoop stream
     - none within 781 cycles
     - 119 cycles
   * - Blocked write sent after the acknowledge, each slice
     - none within 806 cycles
     - 15 cycles
   * - Stream snoops answered, hits, cycles with ``snp_ready`` at 0
     - 9040, 0, 0
     - 3236, 0, 0
   * - The other runs
     - PASS
     - PASS

Run ``function-5`` repeated the bench, coverage and mutant checks at every
level on the mended RTL: ``pwt_slice`` at ``0d0c595``, and ``pwt_top``,
``pwt_slice_eco`` and ``pwt_top_eco`` at ``74d2d23``. Each caught 29 of 30
mutants and 20 of 20 in control logic, with the survivors described above
(8 in the slice and 23 in the top). The slice's lines and branches are all
covered (435 and 164), and the top's reach 99.7% of lines (1045 of 1048) and
98.0% of branches (393 of 401). The branch that ``test_mode`` takes in the
ring's reset register is one of the eight left, since no run releases the ring
reset with ``test_mode`` at 1.
