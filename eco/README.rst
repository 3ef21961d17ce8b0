Late ordering change
====================

The host's protocol review asks that a write retried three times and then
found by a snoop restart its retry count and be sent again with the ordering
flag, ``tx_header[11]``. The change is taken as an ECO on the closed databases,
so the frozen RTL, constraints and scripts stay as they are and ``make`` still
rebuilds the frozen design. Everything that precedes the physical ECO is kept
here as patches, which the targets below apply to a copy under
``build/eco/src``.

The behaviour at the ports is specified in the Larawag-PWT interface under
Ordering flag (late change), and the slice logic in the Larawag-PWT
specification under the same heading.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Patch
     - Change
   * - ``rtl.patch``
     - The lookup unit marks a tag at count 3 with its snoop-wait bit set, the
       transmit engine takes the mark into the staging slot at the line read
       and sends it in header bit 11, and a flagged send returns the tag's
       count to 0.
   * - ``model.patch``
     - The reference model checks the flag on both beats of every
       transmission and restarts its count on a flagged one. The pipeline
       model gains the count, the flag at the send, and three properties.
   * - ``bench.patch``
     - Ordering cases in four of the twelve runs: every tag in ``backoff``,
       answers and wakes around a snoop in ``snoop_race``, and a reset between
       the promotion and the flagged reissue in ``core_reset`` and
       ``ring_reset``.
   * - ``constraints.patch``
     - Removes the case analysis that held ``u_slice*/xmit_header[11]`` at 0
       at the top.
   * - ``pipeline_no_restart.patch``
     - A deliberately broken pipeline model, in which the flagged send leaves
       the count at 3. Only ``make eco-model-selftest`` uses it.

The patches apply with ``patch -p1`` and no fuzz. A patch that no longer
applies to the frozen sources stops ``make eco-src``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - What it does
   * - ``make eco-src``
     - Copies ``rtl/``, ``tb/``, ``protocol/`` and ``constraints/`` to
       ``build/eco/src``, applies the four patches, and writes the two design
       descriptions of the copy with ``retarget.py``.
   * - ``make eco-bench``
     - Builds the patched bench with Verilator and runs the twelve runs, with
       logs in ``build/eco/tb``.
   * - ``make eco-model``
     - Runs the patched pipeline model, with the log in
       ``build/eco/protocol``.
   * - ``make eco-model-selftest``
     - Runs the broken pipeline model, which must report ``ordering flag sent
       before three retries since the last flag``.
   * - ``make eco-bench-selftest``
     - Builds the patched bench against the frozen RTL, which never sets the
       flag, and requires the four runs with ordering cases to fail on it.
   * - ``make eco-size``
     - Maps the frozen and the patched slice with one Yosys script
       (``size.tcl``) and prints the cells that the change adds
       (``size_compare.py``).
   * - ``make eco-signoff-slice``, ``make eco-signoff-top``
     - Runs signoff's design, bench, coverage and mutant checks on the
       patched RTL with ``signoff/pwt_slice_eco.toml`` and
       ``signoff/pwt_top_eco.toml``.

The pipeline model of the change leaves out the two progress proofs
(``PROVE_PROGRESS`` false), because the count and the flag feed no decision of
the model, so every trace projects onto a trace of the frozen model, whose
proofs stand. With them the run took 238 s on two threads (run
``eco-model-3``), too close to the five-minute limit on a loaded machine.

Sign-off configurations
-----------------------

``signoff/pwt_slice_eco.toml`` and ``signoff/pwt_top_eco.toml`` include the
same locked limits as the frozen configurations, and point the design and the
bench at ``build/eco/src``. Their ``[files]`` name the order variant of each
level's flow, which the physical ECO writes, and their ``[frozen]`` tables
keep the outline, ports and pins of the frozen databases. The physical ECO
adds to ``[frozen]`` what it keeps of the placement and wiring. The slice's
configuration no longer allows ``xmit_header[11]`` as a constant output.
