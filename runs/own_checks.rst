Own checks on the final netlists
================================

Run ``own-final-1`` ran the project's scan, reset and SLVT scripts of commit
``b658bea`` on the final databases of ``slice-route-2`` and ``top-route-1``.
Each script writes its netlists from the ``6_final.odb`` of each level.

Scan shift
----------

``make scan-shift-top`` flattens the four slices into the top and shifts a
2,836-bit pattern through all 19 chains at once, 5,608 cycles at 10 ns with
``scan_enable`` and ``test_mode`` at 1. It took 3,270 s::

    scan_shift: 31590 of 31590 scan flops on the chains, 32 plain flops outside them
    scan_shift:     0    1611          1  PASS
    scan_shift:     3    1608          0  PASS
    scan_shift:    16    2772          0  PASS
    scan_shift:    17    2772          0  PASS
    scan_shift:    18     282          0  PASS
    scan_shift: PASS: 19 chains in pwt_top shift 2836 bits each (3270 s)

The columns are the chain, its length and its inversion. The 32 plain flops
are the synchronizer stages, which stay off the chains.

Reset
-----

``make reset-xcheck`` with both final netlists in place of the RTL of
``pwt_top`` and ``pwt_slice`` starts every register unknown, releases the
ring reset and then the core reset, and sends one write, its acknowledge and
a snoop. No control output is unknown after reset::

    reset_xcheck: cycle 72: ports ready 4 cycles after the release (limit 235)
    reset_xcheck: 607 core cycles and 56 ring cycles checked
    reset_xcheck: scan_out unknown in 607 of 607 cycles (not a control, not checked)
    reset_xcheck: PASS

``scan_out`` stays unknown in the functional mode because the chains hold
registers without a reset. It is a test output and is left out of the check.

SLVT share
----------

=====  ======  ===========  ======
Level  Cells   SLVT cells   Share
=====  ======  ===========  ======
Slice  31,733  1,221        3.85%
Top    26,212  684          2.61%
=====  ======  ===========  ======

Both are far below the 32% limit. The first attempt at this run wrote both
levels' netlists to one file name (``6_final.v``), so the SLVT script counted
the top twice and the reset simulation stopped in Icarus on a module declared
twice. The scripts now name each netlist after its level.

On the ECO'd slice
------------------

``own-slice-4`` (``51bc4e6``) ran the slice's own scripts on the ECO'd slice
of ``slice-route-5``. The floorplan check on the final database, the
utilization check and the scan shift passed::

    check_floorplan: PASS start utilization: 52.3%, planned 54% +/- 2 points
    check_floorplan: routed is +3.8 points from the start
    scan_shift: PASS: 4 chains in pwt_slice shift 1675 bits each (646 s)

The utilization check reads the base variant's databases, since the ECO
stage swaps cells without changing their footprints.

On both ECO'd levels
--------------------

``own-top-4`` (``fe0412b``) ran the project's scripts on the ECO'd top of
``top-route-8`` with the ECO'd slice of ``slice-route-5``. The SLVT share
passed at both levels, and the four-state reset simulation passed on the
gate netlists::

    vt_share: PASS build/vt/pwt_slice_eco_6_final.v: SLVT 4.66% of 32791 cells (limit 32.0%)
    vt_share: PASS build/vt/pwt_top_eco_6_final.v: SLVT 2.57% of 31168 cells (limit 32.0%)
    reset_xcheck: check passed in 106 s

The slice's share rose from 3.85% because the ECO stage swaps cells on
setup paths to SLVT, and 70 cells at the top and more in the slice are now
RVT, from its hold swaps. Flat timing and the clock measurement are in
``runs/flat_timing.rst`` (``flat-final-2``). The scan shift of all 19
chains through the ECO'd netlists passed, in 85 minutes of simulation::

    scan_shift: PASS: 19 chains in pwt_top shift 2836 bits each (5126 s)

After the rail patch and the ninth top routing
----------------------------------------------

``own-slice-5`` (``28648d5``) ran the slice's scripts on ``slice-eco-20``.
The stage databases up to the tree had been overwritten by
``slice-route-6``'s attempts, so the slice was first placed and given its
tree again with the committed flow; every stage's database checksum equals
``slice-route-5``'s (``3_3_place_gp`` 352ded68, ``4_1_cts`` a0c27ca9). The
floorplan check on the final database, the utilization check and the scan
shift passed::

    check_floorplan: PASS start utilization: 52.3%, planned 54% +/- 2 points
    scan_shift: PASS: 4 chains in pwt_slice shift 1675 bits each (406 s)

``own-top-5`` (``5fc0c58``) ran on ``top-eco-9`` with ``slice-eco-20``. The SLVT
share and the four-state reset simulation on the gate netlists passed::

    vt_share: PASS build/vt/pwt_slice_eco_6_final.v: SLVT 4.66% of 32791 cells (limit 32.0%)
    vt_share: PASS build/vt/pwt_top_eco_6_final.v: SLVT 3.23% of 32016 cells (limit 32.0%)
    reset_xcheck: check passed in 106 s

The first start of the top's scan shift took the newest database of each
level by date, which was the slice's re-run tree stage, and was stopped.
Started again on both ECO'd databases by name, it passed::

    scan_shift: PASS: 19 chains in pwt_top shift 2836 bits each (4614 s)

Flat timing and the clock measurement are in ``runs/flat_timing.rst``
(``flat-final-3``).

``own-order-1``
---------------

The own checks of ``make signoff``'s ordering branch, at commit
``df770be``'s flow files, on ``slice-order-6`` and the top's order variant
(``top-order-3``'s database, to which ``top-order-4``'s netlist and DEF are
identical)::

    make reset-xcheck CHECKS_WORK=build/checks_order RESET_XCHECK_SWAP="<top order 6_final.odb> <slice order 6_final.odb>"
    make vt-share VT_DATABASES="<slice order 6_final.odb> <top order 6_final.odb>"
    make scan-shift-top SCAN_TOP_WORK=build/checks_order/scan_shift SCAN_TOP_NETLIST=<top order 6_final.odb> SCAN_TOP_SLICE=<slice order 6_final.odb>

The four-state reset simulation on the gates passed (54 s). The SLVT share
is 5.72% of 33,755 cells in the changed slice (4.66% closed; the 224
drivers given a faster threshold voltage and the routed swaps) and 3.72% in
the top, against 32%. All 19 chains shift through the changed databases::

    vt_share: PASS build/vt/pwt_slice_order_6_final.v: SLVT 5.72% of 33755 cells (limit 32.0%)
    vt_share: PASS build/vt/pwt_top_order_6_final.v: SLVT 3.72% of 33886 cells (limit 32.0%)
    reset_xcheck: PASS
    scan_shift: PASS: 19 chains in pwt_top shift 2836 bits each (2307 s)

The same targets had passed as a trial on ``slice-order-4`` and
``top-order-3`` (scan shift in 2,547 s).
