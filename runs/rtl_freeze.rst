RTL freeze
==========

The RTL is frozen at commit ``11f17a2``: the files under ``rtl/`` and
``models/`` and the two design descriptions (``design.json`` and
``designs/pwt_slice.json``) as that commit left them. The slice routed in
``slice-route-2`` and the top routed after it were built from this RTL.

The outlines are frozen with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization at the start of ``slice-route-2``
   * - ``pwt_slice``
     - 83.16 um x 187.65 um
     - 52.3% (cells, taps and macros in the floorplan database)
   * - ``pwt_top``
     - 428.22 um x 258.12 um (1.66:1), channels of 11.88 um
     - 61.9% placed, slices and register files included

Why no RTL change was needed
----------------------------

The runs after the first placement called for no change to the RTL:

* The structure check on the slice found three constant header bits and the
  unread ``test_mode``. Each is intended and is now listed with its reason.
* Gate simulation failed from random starts. The cause was in the bench,
  whose host and reference models read a missing line of an associative
  array, which Verilator fills with a random value. The bench was fixed, and
  the RTL passes every run from random starts.
* The timing misses at placement and after the clock tree are on paths that
  placement repair and the clock tree decide (the merge's grant path and the
  boundary paths whose clocks the top's trunk sets).

After freeze, a change to these files needs a reason from a report, a review
or a failing test, written in the commit and in the run record that shows it.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Files
     - Reason
     - Change
   * - ``top_ring_node.sv``, ``top_config_crossing.sv``, ``pwt_top.sv``
     - A failing test: the specification's start-up order (ring released,
       configuration written with the core in reset, then the core released)
       loaded the reset value of ``TX_CREDITS`` (16 where 8 was written), so
       the block could send more beats than the link had credits for. The
       ring node had started a set with its reset values when the ring left
       reset, and the core took its credit count from that set when it left
       reset (runs/function.rst, "Third pass" and "Start-up order").
     - The set carries one more bit, set when the ring node started it after
       seeing the core's ask. The core raises its ask only when no set is in
       flight and takes its credit count only from a set with that bit. The
       slice is unchanged.
