Late ordering change: bench, models and mutants
===============================================

These runs test the late ordering change on the patched copy that
``make eco-src`` writes under ``build/eco/src``, before any physical ECO. The
frozen RTL is that of commit ``ba4f24e``, and the patches are those committed
at ``b42b134``. Runs made before that commit used the same RTL and bench
patches, except where a row says otherwise. All runs used two threads.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Run
     - Command
     - Result
   * - ``eco-bench-1``
     - ``make eco-bench``
     - 11 of 12 runs pass. ``snoop_race`` fails in the bench's own sweep of
       the snoop across a wake.
   * - ``eco-bench-2``
     - ``make eco-bench``
     - 12 of 12 pass, 19.0 s on a loaded machine.
   * - ``eco-signoff-slice-1``
     - ``signoff run signoff/pwt_slice_eco.toml --only
       design,bench,coverage,mutants -j 2``
     - All four pass. Mutants 29 of 30 and control 20 of 20.
   * - ``eco-signoff-top-1``
     - ``signoff run signoff/pwt_top_eco.toml --only
       lock,design,bench,coverage,mutants -j 2``
     - All five pass. Mutants 29 of 30, control 19 of 20 with one survivor.
   * - ``eco-bench-3``
     - ``make eco-bench``, with the stronger ``errors`` run
     - 12 of 12 pass, 12.3 s.
   * - ``eco-signoff-top-2``
     - as ``eco-signoff-top-1``
     - All five pass. Mutants 29 of 30, control 20 of 20.
   * - ``eco-model-1``
     - ``make eco-model``
     - Pass, 2,453,111 states, 11,276,815 rules fired in 110 s.
   * - ``eco-model-2``
     - ``make eco-model-selftest``
     - Fails as it must, after 74,180 states.
   * - ``eco-model-3``
     - rumur on the patched model with ``PROVE_PROGRESS`` true, by hand
     - No error, 2,453,111 states in 238 s, 137 s of them for the progress
       proofs.
   * - ``eco-bench-4``
     - ``make eco-bench-selftest``
     - The four runs with ordering cases fail on the frozen RTL, as they must.
   * - ``eco-bench-5``
     - the four runs on a hand-made copy of the patched RTL without the count
       restart
     - ``backoff``, ``snoop_race`` and ``ring_reset`` fail, ``core_reset``
       passes.
   * - ``eco-size-1``
     - ``make eco-size``
     - The patched slice maps to 437 cells and 5 flops more.
   * - ``eco-size-2``
     - ``eco/size.tcl`` on the copy of ``eco-bench-5``, by hand
     - 140 cells and 5 flops more than the frozen slice.
   * - ``eco-bench-6``
     - ``make eco-bench`` at ``b42b134``
     - 12 of 12 pass, 22.5 s on a loaded machine.
   * - ``eco-signoff-slice-2``
     - ``signoff run signoff/pwt_slice_eco.toml --only
       lock,design,bench,coverage,mutants -j 2`` at ``b42b134``
     - All five pass. Mutants 29 of 30, control 20 of 20.

Bench
-----

The ordering cases live in four of the twelve runs, so the bench keeps its
twelve runs. ``backoff`` takes every one of the 512 tags through three retries,
a snoop in backoff and three more retries, and requires the flags ``0001001``
on its seven transmissions. The first flag shows the promotion at count 3, the
clear fifth and sixth transmissions show the count restart, and the seventh
shows that the count climbed back to 3. The same run snoops a write at count 2
on every slice (``0001``), and the stale-entry cases now check the flags of
both writes on the shared tag. ``snoop_race`` sweeps a retry and an
acknowledge of a write at count 3 from 4 cycles before to 12 after a snoop,
sweeps the snoop across the write's wake, and lets the stale class 2 entry
fall due during the flagged write's retries. ``core_reset`` and ``ring_reset``
put their reset between the promotion and the flagged reissue, with an access
in the first cycle after it. The reference model checks the flag on both
beats of every transmission in every run::

    [41015] backoff: 512 of 512 writes with flags 0001001 on 512 tags
    [23708] snoop_race: flags per retry offset: -4:00001 -3:00001 ... 12:00001
    [32750] snoop_race: flags per snoop offset from the wake: -8:00010 -4:00010 0:00010 4:00010 8:00001 ... 32:00001
    [9061] core_reset: core reset 6 cycles after the snoop was taken, flags so far 000
    [7804] ring_reset: 4 of 4 flagged reissues left during the ring reset

In ``eco-bench-1`` the wake sweep ran to 40 cycles after the wake. The snoop
then fell after the write's next retry, which the sweep waits for by its retry
count, so it was never offered and the write went out after ``BACKOFF3``::

    ERROR cycle 34025: snoop 40 cycles after the wake at count 3: write 1533 sent with ordering flags 00000

The sweep now ends at 32 cycles, before that retry, and fails when a snoop is
not offered.

``eco-bench-4`` builds the patched bench against the frozen RTL, which never
sets the flag. Each of the four runs fails on the first required flag::

    eco-bench-selftest backoff: failed on the frozen RTL as it must
      ERROR cycle 20377: write 1046 (line 0000138254, tag 015(s0 w0 set21)): no ordering flag on transmission 4 at count 3 with a snoop waiting

``eco-bench-5`` leaves the count at 3 after a flagged send. The next retry of
the write, sent at once for the waiting snoop, carries the flag again::

    ERROR cycle 21020: write 1049 (line 00001383d7, tag 195(s3 w0 set21)): ordering flag on transmission 5 at count 1 to 1

``core_reset`` passes on that copy, because its write is acknowledged right
after the flagged reissue and no later transmission shows the count.

.. list-table::
   :header-rows: 1

   * - Figure, locked goal
     - Frozen bench on the frozen RTL
     - ``eco-bench-6``
   * - ``cycles_per_line`` (at most 2.0)
     - 2.000
     - 2.000
   * - ``interleave_cycles_per_line`` (at most 2.0)
     - 2.000
     - 2.000
   * - ``streams_cycles_per_line`` (at most 2.0)
     - 2.000
     - 2.000
   * - ``snoop_cycles`` (at most 8)
     - 7
     - 7
   * - ``round_trip_cycles`` and ``tags_per_slice`` (990 scaled)
     - 999 and 128
     - 999 and 128
   * - Simulated cycles of ``backoff``, ``snoop_race``, ``core_reset``,
       ``ring_reset``, ``errors``
     - 32,947, 18,824, 8,367, 7,952, 3,149
     - 42,618, 34,562, 10,301, 9,270, 3,319
   * - Wall time of the twelve runs
     - 10.1 s
     - 12.3 s (``eco-bench-3``, quiet machine)

Mutants
-------

Both levels' mutants were drawn as for the frozen RTL, and the draw reached
the new logic: the mark of one tag stuck at 0 at the top (``reissue_order[23]``
of slice 3, caught by ``backoff``), a count bit stuck at 0 in the mark's
compare at the slice (caught by ``snoop_race``), and the increment and
saturation of single tags' counts (caught by ``backoff``, ``same_line`` and
``snoop_race``).

``eco-signoff-top-1`` left one control survivor, outside the change. The new
draw put mutant 110 on bit 2 of the ``ERR_BEAT`` increment, and the bench
counted only two discarded beats::

    survivor 110 (control): top_counters.sv:82: bit 2 of 'error_beat_count + 16'd1' stuck at 0

The ``errors`` run now offers eight more lone second beats and reads
``ERR_BEAT`` at 10, and ``eco-signoff-top-2`` catches mutant 110 there.

Two survivors remain, both known from the frozen RTL and recorded in Bench,
coverage and mutants: the slice's byte-enable memory on the inverted clock
(slice mutant 8), which changes no port in any cycle, and the ring node's ask
synchronizer stuck at 1 (top mutant 23), which only a fixed value for a
configuration write during the core's ask would show.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-signoff-slice-2``
     - ``eco-signoff-top-2``
   * - Mutants, all (bar 85%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Mutants, control (bar 70%)
     - 20 of 20 (100%), one more proved equivalent
     - 20 of 20 (100%), one more proved equivalent
   * - Coverage, lines and branches
     - 100%, 100% (438 lines, 165 branches)
     - 99.7% (1042 of 1045), 98.0% (389 of 397)

Pipeline model
--------------

The patched pipeline model keeps a count per tag, sets the flag at the send
when the count is 3 and the snoop-wait bit is set, and restarts the count
there. A second count follows the rule as specified, so that the model
asserts that a flagged send comes three retries after the last one and that a
write promoted at count 3 is always flagged. A new invariant says that a live
write with its snoop-wait bit set is held by a snoop's result or table entry,
which is the exactness of the mark. ``eco-model-2`` removes the restart and
fails in 1 s::

    Assertion failed: build/eco/protocol/eco-pipeline-no-restart.m:450.7-105: ordering flag sent before three retries since the last flag

Not run
-------

Nothing here has run on a netlist. Gate simulation, equivalence, structure,
crossings, timing and every layout check wait for the physical ECO, which must
also place about 440 new cells in each slice (``eco-size-1``), more than the
spare cells hold. The message model was not changed, and the review of the
change for the design review table has not been made.

Review of the change
--------------------

The review that Not run lists as missing has since been made, as the cases
OF-1 to OF-11 of the Larawag-PWT design review. It found no fault, so the
patches are those of ``b42b134`` and the frozen RTL that of ``ba4f24e``, and
``eco-bench-7`` and ``eco-model-4`` repeat the two targets at ``aebf2f2``.

Runs ``eco-bench-8`` to ``eco-bench-10`` used a copy of the patched bench in
``build/eco/review``. The copy reads the slice's tag state, staging slots and
line reads through hierarchical names, and adds two tests, ``review`` with
the focused cases and ``random_order`` with random traffic aimed at the flag.
A bench may not reach inside the design, and the review changes no patch
without a fault, so neither test is part of ``make eco-bench``. The copy also
keeps a shadow of the rule as the interface states it: for each tag, the
retries since allocation or since the last flagged send, and whether a hit has
found the write since its allocation. At every line read the shadow's verdict
is compared with the mark that the staging slot takes.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Run
     - Command
     - Result
   * - ``eco-bench-7``
     - ``make eco-src eco-bench``
     - 12 of 12 pass, 11.6 s.
   * - ``eco-model-4``
     - ``make eco-model``
     - Pass, 2,453,111 states, 11,276,815 rules fired in 99 s.
   * - ``eco-model-5``
     - rumur on two broken copies of the patched model, by hand: the flag
       never set, and allocation keeping the snoop-wait bit
     - Both fail as they must, after 112,683 and 27,015 states.
   * - ``eco-bench-8``
     - the twelve runs on the review copy
     - 12 of 12 pass. 14,827 line reads match the rule, 1,157 of them
       flagged.
   * - ``eco-bench-9``
     - ``+test=review`` on the review copy
     - Pass, 174 lines and 139 snoops in 16,424 cycles. 546 line reads match
       the rule, 158 of them flagged.
   * - ``eco-bench-10``
     - ``+test=random_order`` with seeds 1 to 6 on the review copy, and the
       link beats of seeds 1 to 3 and of the twelve runs on the patched and
       the frozen RTL
     - 5,768 line reads match the rule, 554 of them flagged. In all 15
       compared runs the beats match the frozen RTL in cycle, header and line
       number, bit 11 aside. Each seed ends in ``BENCH FAIL`` on the bench's
       turn-taking check, as the frozen RTL does (see below).

``eco-model-5`` shows that the model's two new properties can fail::

    Assertion failed: noflag.m:454.7-90: write promoted at count 3 sent without the ordering flag
    invariant "a live write with its snoop-wait bit set is held by a snoop" failed

The focused run prints the flags of each case. A snoop swept across the wake
of a write at count 3 flags that reissue up to offset 4 and the one after
the next retry from offset 5, on every slice. A retry at count 2 presented
from 4 cycles before to 12 after the snoop always flags the next reissue.
A reset from 2 to 14 cycles after the snoop stops the flagged reissue, and
the write that takes the tag afterwards is flagged only after three retries
and a snoop::

    [4327] review: read-cycle sweep: 0.0:00010 ... 4.3:00010 5.0:00001 ... 12.3:00001
    [8598] review: count 2 retry sweep: -4:0001 -3:0001 ... 12:0001
    [9425] review: blocked: 00001 and 0001
    [10011] review: 4 staged slots hold the flag before the reset, flags so far 000
    [10155] review: after the reset: 00, slots marked now 0
    [16408] review: flags of the write caught by the reset, per delay: 2:000 ... 14:000 15:0001 16:0001

The copy also counts the events inside the slices that the review cases
depend on. The bench's own ``snoop_race`` reaches the races of the
acknowledge and the retry at count 3, and the focused run reaches the rest.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event in one slice cycle
     - ``snoop_race``, ``eco-bench-8``
     - ``review``, ``eco-bench-9``
   * - Hit and retry of a write at count 3
     - 4
     - 0
   * - Hit and retry of a write at count 2
     - 0
     - 4
   * - Hit and acknowledge of a write at count 3
     - 4
     - 0
   * - Allocation of a free tag that carries a mark
     - 44
     - 13
   * - Wake on a held write that is ready, staged or in flight
     - 16
     - 4
   * - Hit in the read cycle of a write at count 3
     - 0
     - 8
   * - Hit on a blocked write
     - 0
     - 4

``random_order`` ends in ``BENCH FAIL`` on every seed, with 3 to 14 messages
of one kind::

    ERROR cycle 1534: write 6 (line 00000c8001, tag 0a0(s1 w1 set0)) sent three times while write 18 (line 00000c8005, tag none) waited since cycle 1389

The frozen RTL gives the same messages at the same cycles with the same
beats, so they do not come from the change. Each names a new write that had
not yet been sent. They were not analysed further, and no run of the bench
shows them.

The focused cases and the shadow live only in the review copy, so
``make eco-bench`` does not repeat them. Nothing in the review ran on a
netlist.

Turn-taking under random traffic
--------------------------------

The messages of ``eco-bench-10`` come from the bench, not from the RTL. The
rule is the one in the Larawag-PWT interface under Link transmit: while one
of a slice's writes is ready to be sent, no other write of the same slice is
sent three times. The check took a new write as surely ready 20 cycles (the
first-beat limit) after its line was taken on ``in_*``, once no older write
of its line was open. Under ``random_order`` the four tags of a set are often
all held, and the allocator then keeps the set's next line at the head of the
intake with the line behind it, as Fabric intake and Where requests meet in
the interface state. Neither line has a tag, so neither is ready.

A scratch copy printed the intake, the allocator and the tag states of
slice 1 for seed 1. From cycle 1370 to past 1534, ``in_ready`` is 0 and the
intake's head is write 17 to line ``c8001``, whose set (slice 1, set 0) has
all four ways busy. Ways 0, 2 and 3 hold blocked writes to the same line,
and way 1 holds write 6, which is woken and sent at cycles 1453, 1496 and
1531 at the slice's pins. Write 18 (slice 1, set 1) waits behind the head
for the whole window, and no other write of slice 1 is ready in it.

The check now follows the allocator from the pins. It gives the intake's
head line its tag, in order and at most one line every two cycles, once
fewer than four older writes of the set are still open (up to their
completions, which is no later than the allocator sees the tag free). A new
write is counted only from that cycle, plus the first-beat limit as before,
and a write sent before the model gave it a tag is an error. The woken
writes are counted as before. ``eco-bench-11`` kept the old rule beside the
new one and printed the allocator's state at each old message. All 55 old
messages of seeds 1 to 6 named a write that the model had not yet given a
tag (54) or had given one 3 cycles before (1), and in every case the head
line's set held four open writes::

    OLDRULE 1534: write 6 (line 00000c8001, tag 0a0(s1 w1 set0)) sent three times while write 18 (line 00000c8005, tag none) waited since 1389; tag_time -1; intake 2 lines, head write 17 (line 00000c8001, tag none), its set holds 4

The same copy held a monitor on the slices' own tag states, which counts the
sends of every tag while another tag of its slice is ready or staged. It
printed nothing in any seed, so the RTL keeps the rule. In ``eco-bench-12``
the slice's line reader of a copy of the patched RTL skips new writes for
255 cycles after each reissue that it stages. The fixed check fails on every
seed, and the monitor fires as well::

    ERROR cycle 3221: write 33 (line 00000c8005, tag 081(s1 w0 set1)) sent three times while write 23 (line 00000c8001, tag none) waited since cycle 3066
    RTLRULE 3218 slice 1: tag w0s1 sent three times while w3s0 was ready

The fix is in ``tb/pwt_reference.sv``, and the four patches still apply to
it with no fuzz. The review copy took the same change.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Run
     - Command
     - Result
   * - ``eco-bench-11``
     - ``+test=random_order`` with seeds 1 to 6 on a scratch copy of the
       review bench with the fixed check, the old rule printed beside it and
       the monitor, on the patched RTL
     - 6 of 6 pass. 55 old messages (11, 5, 11, 11, 14 and 3), none from the
       fixed check or the monitor.
   * - ``eco-bench-12``
     - as ``eco-bench-11`` on the copy of the RTL whose reader holds new
       writes back
     - 6 of 6 fail as they must, with 19, 16, 20, 14, 18 and 20 turn-taking
       messages and 17 to 35 from the monitor.
   * - ``eco-bench-13``
     - ``make bench-local`` with the fixed bench on the frozen RTL
     - 12 of 12 pass, 8.8 s.
   * - ``eco-bench-14``
     - the twelve runs, ``+test=review`` and ``+test=random_order`` with
       seeds 1 to 6 on the review copy with the fixed check
     - 19 of 19 pass. 14,827 line reads of the twelve runs match the rule
       (1,157 flagged), 546 of ``review`` (158) and 5,768 of
       ``random_order`` (554), as in ``eco-bench-8`` to ``eco-bench-10``.
   * - ``eco-bench-15``
     - ``+test=random_order`` with seeds 1 to 6 and ``+print_errors=100000``
       on the review copy built against the frozen RTL, with the fixed check
     - 6 of 6 fail on the missing flag alone, as the patched bench must on
       the frozen RTL (102, 131, 111, 125, 107 and 150 messages), with no
       turn-taking message. Seeds 1 to 3 gave 113, 136 and 122 before, of
       which 11, 5 and 11 were turn-taking messages.
   * - ``turn-signoff-top-1``
     - ``signoff run signoff/pwt_top.toml --only bench,mutants -j 2`` with
       the fixed bench
     - Both pass in 15 min. Bench 16 of 16, mutants 29 of 30 and control
       20 of 20, with survivor 23 as before.
   * - ``turn-signoff-slice-1``
     - ``signoff run signoff/pwt_slice.toml --only bench,mutants -j 1`` with
       the fixed bench
     - Both pass in 10 min. Bench 15 of 15, mutants 29 of 30 and control
       20 of 20, with survivor 8 as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``random_order`` seeds 1 to 6, patched RTL
     - 6 fail, 55 turn-taking messages (``eco-bench-10``)
     - 6 pass (``eco-bench-14``)
   * - ``random_order`` seeds 1 to 3, frozen RTL
     - 27 turn-taking messages beside the missing flags (``eco-bench-10``)
     - none (``eco-bench-15``)
   * - Twelve runs on the review copy
     - 12 of 12 (``eco-bench-8``)
     - 12 of 12 (``eco-bench-14``)
   * - Twelve runs of ``make bench-local``, frozen RTL
     - 12 of 12, 10.1 s (frozen bench, see Bench)
     - 12 of 12, 8.8 s (``eco-bench-13``)
   * - Mutants at the top and at the slice
     - 29 of 30, control 20 of 20 (``eco-signoff-top-2``,
       ``eco-signoff-slice-2``, patched RTL)
     - 29 of 30, control 20 of 20 (``turn-signoff-top-1``,
       ``turn-signoff-slice-1``, frozen RTL)

``make eco-bench`` and the sign-off of the patched configurations were not
repeated. Their bench is the fixed one after ``make eco-src``, and it matches
the review copy's reference model apart from the review's longer message.
Coverage, gate simulation and ``make ci`` were not run, and the RTL is
unchanged. The broken RTL, the monitor and the old rule beside the new one
live only in the scratch copies, so no committed run repeats
``eco-bench-11`` or ``eco-bench-12``.
