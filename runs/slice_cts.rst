Slice clock tree
================

Run ``slice-cts-1`` built the slice's clock tree on the placement of
``slice-place-1`` with the reset register of ``88900fb`` (``make slice-cts``,
6 threads), at the flow of commit ``195898b``. The memories' clock pins are
taken off the clock net before the tree is built and hung on the register
tree after it, so that the tree builder does not give them a macro tree of
their own. Clock wires are estimated as M5. After the tree the constraints are
read again with propagated clocks, and timing repair follows with a hold
margin of 10 ps.

The report of the tree at SS, from the slice's ``core_clk`` pin::

    insertion to flops: 6445 sinks, 291.2 to 345.9 ps, spread 54.7 ps
    insertion to memories: 7 sinks, 326.5 to 340.4 ps, spread 13.9 ps
    setup in the functional mode: wns 4.0 ps, tns 0.0 ps
    hold in the functional mode: wns 18.1 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS, functional mode)
     - Placed, ideal clock
     - After the tree and repair
   * - Setup WNS (ps)
     - +30.2
     - +4.0
   * - Hold WNS (ps)
     - not timed
     - +18.1
   * - Skew inside the slice (ps), limit 80
     - 
     - 54.7
   * - Insertion from the slice pin (ps)
     - 
     - 291.2 to 345.9

The worst setup path after the tree runs from the staging queue's head
pointer through a fanout of about 130 to the ``xmit_data`` registers. The
insertion from the top's corner pin, which the specification limits to
595 ps, adds the top's trunk and is not measured yet. Hold at FF, routing and
the rest of sign-off are the next runs.
