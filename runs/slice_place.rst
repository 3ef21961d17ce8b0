Slice placement
===============

Run ``slice-place-1`` took the slice through global and detailed placement at
commit ``fa6e4b2`` RTL with the slice flow (``make slice-place``, 4 threads).
The first pass, with the placer's routability mode on, met setup at SS by
18.3 ps. Its worst path ran from the ``rst_n`` pin, with 60% of the period
taken by the port budget, through about 2,300 reset multiplexers::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_tag_state.state[17]$_SDFFE_PN0P_
                      564.6  564.6 ^ input external delay
                             861.7   data arrival time
                             879.9   data required time

A scratch global route of that placement used 25.5% of the M2 to M6 tracks
with no overflow, so the routability mode was turned off, which also saved a
minute of placement. The reset input was then given its own register at the
slice edge, as every other slice input has (commit ``88900fb``).

.. list-table::
   :header-rows: 1

   * - Figure (SS, functional mode, ideal clock)
     - Routability mode on
     - Routability mode off
   * - WNS (ps)
     - +18.3
     - +30.2
   * - TNS (ps)
     - 0
     - 0
   * - Utilization, placed
     - 52.7%
     - 52.7%
   * - Placed cells (taps aside)
     - 28,362
     - 28,362
   * - Scan flops, chains
     - 6,440 in 4
     - 6,440 in 4

The placed slice passes the project's floorplan check
(``make slice-check-floorplan``) and ``signoff run --early`` (SIGNOFF PARTIAL,
every early check passed). Logic packs into the north and middle of the
slice, and the centre of the south half between the data memories is empty.

.. image:: slice_place.png

Not run here: clock tree, routing, hold repair and IR drop. The register
change of ``88900fb`` has not been placed yet; its effect on the figures above
is expected to be small because the reset then starts from a register.
