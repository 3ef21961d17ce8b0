Top placement
=============

Run ``top-place-1`` took the top's own logic through placement and placement
repair at commit ``88900fb`` RTL (``make top-place``, 4 threads), with the four
slices placed as blocks from the abstract of ``slice-place-1``.

The die follows the slice outline of ``first_synthesis``: four slices of 83.16
um x 187.65 um in one row with 11.88 um channels, a west strip of 44.9 um, an
east strip of 15.0 um, a north strip of 25.1 um and a south strip of 45.4 um,
428.22 um x 258.12 um in all (1.66:1). A trial global route of the placed top
had no overflow and used 15.6% of the tracks on average, so the strips keep
their planned widths.

Before repair, setup at SS missed by 93 ps. The worst path ran from the
``snp_valid`` port, through the snoop accept logic, into the 16-bit increment
of the snoop counter::

    Endpoint: u_counters.snoop_count[15]
    worst slack max -93.30

The counters only feed the register ring's snapshots, so their event strobes
now pass through one register stage first (commit ``11f17a2``). The next two
paths (``u_merge.requested_lines``, -83 ps, and ``u_merge.credits``, -26 ps)
were undersized gates that placement repair fixed.

.. list-table::
   :header-rows: 1

   * - Figure (SS, functional mode, ideal clock)
     - Placed
     - After placement repair
   * - WNS (ps)
     - -93.3
     - -0.8
   * - TNS (ps)
     - -575
     - -0.8
   * - Hold WNS, at SS (ps)
     - not run
     - +11
   * - Standard cells (taps aside)
     - 20,932
     - 20,932
   * - Cell area (um2)
     - 3,549
     - 3,549
   * - Scan chains (flops)
     - 2,770, 2,769, 282
     - 2,770, 2,769, 282

The supply nets pass ``check_power_grid``. The early check on the repaired
placement (``signoff run --early``) passed lock, placement, constrained and
exceptions. It failed ``sdc`` with the stand-in slice views of this run,
because the stand-in typical view was a copy of the slow one and signoff
requires 10% derates on a view with typical timing only. The slice abstract
now has a view for each corner.

.. image:: top_place.png

Not run here: the register change of ``11f17a2`` (not yet placed), the clock
trunk, routing and IR drop.

Second pass
-----------

Run ``top-place-2`` placed the top again at commit ``fdebfea``, with the
counter strobes registered, the clock gates on ``scan_enable`` and a slice
abstract that has a view for each corner (``make top-place``, 4 threads, 13
minutes). The counter path is gone. The worst path before repair is now the
merge's round-robin grant, eleven levels from a request register to the grant
pointer, which placement repair closes by sizing::

    Startpoint: u_merge.request[3]$_SDFF_PN0_
    Endpoint: u_merge.grant_pointer[1]$_SDFFE_PN0P_
                            1032.2   data arrival time

.. list-table::
   :header-rows: 1

   * - Figure (SS, functional mode, ideal clock)
     - ``top-place-1``
     - ``top-place-2``
   * - Synthesized cells
     - 18,685
     - 18,801
   * - WNS placed (ps)
     - -93.3
     - -143.4
   * - WNS after repair (ps)
     - -0.8
     - -0.4
   * - TNS after repair (ps)
     - -0.8
     - -0.4
   * - Hold WNS after repair, at SS (ps)
     - +11
     - +11.0
   * - SLVT share, placed
     - 0.07%
     - 0.05%

The grant path is the first candidate for an RTL change if it still binds
after the clock tree, because its 143 ps before repair shows how little the
arbiter leaves to sizing.
