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
