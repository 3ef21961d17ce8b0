Hand-off runs
=============

``make handoff`` writes each level's GDS, LEF, Liberty and SPEF at SS, TT and
FF, netlist and mode SDC files for the base, eco and order variants (see the
Larawag-PWT integration guide, section Hand-off views). Every session ran on
two threads (``HANDOFF_CORES=2``), one at a time, beside the flow's own runs.

handoff-3
---------

Run ``handoff-3`` used ``scripts/handoff.mk`` of commit ``d21fddd``. The top's
eco database was being rebuilt by ``make top-eco`` at the time, so the run
called the levels one at a time instead of ``make handoff``, and left the top's
eco variant for a later run::

    make handoff-slice HANDOFF_VARIANT=base
    make handoff-slice HANDOFF_VARIANT=eco
    make handoff-slice HANDOFF_VARIANT=order
    make handoff-top HANDOFF_VARIANT=base

The slice's Liberty and LEF views are copies of ``build/slice/views`` and
``views_eco``. The top's views were written with the slice's eco hand-off
views, since the top's base variant was built against the slice's ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Variant
     - Time (s)
     - Files
     - Result
   * - slice, base
     - 114
     - 11
     - Written.
   * - slice, eco
     - 120
     - 11
     - Written. The sessions loaded the RVT libraries, and the netlist holds
       76 RVT cells.
   * - slice, order
     - 1
     - 0
     - Not written. The database check failed because the ordering ECO was
       being run again and its routed database was missing.
   * - top, base
     - 222
     - 11
     - Written, timed with the slice's eco views.
   * - top, eco
     - 
     - 0
     - Not run while its database was being rebuilt.
   * - top, order
     - 
     - 0
     - No database yet.

The order variant stopped at its check with this line::

    handoff: build/slice/results/asap7/pwt_slice/order/6_final.odb is older than the files it is built from, so the flow's rules would rebuild it; rebuild it with make slice-order first

The check ran ``make -q`` on the database and started no rule of
``eco/order.mk``. No new session or log appeared in the ECO's folders. Even
with ``HANDOFF_OLD=build/eco/src/applied``, which the ECO's own run passes
to make as ``-o``, the database is older than its routed stage.

Sizes in bytes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - View
     - slice, base
     - slice, eco
     - top, base
   * - GDS
     - 53,479,504
     - 53,709,622
     - 116,836,202
   * - LEF
     - 123,591
     - 123,755
     - 135,434
   * - Netlist
     - 4,009,199
     - 4,009,481
     - 3,828,581
   * - Liberty, SS
     - 634,900
     - 634,883
     - 680,911
   * - Liberty, TT
     - 633,671
     - 633,666
     - 679,906
   * - Liberty, FF
     - 633,168
     - 633,179
     - 679,462
   * - SPEF, each corner
     - 68,176,943
     - 68,177,320
     - 64,080,603
   * - SDC, func and shift
     - 3,577 and 3,546
     - 3,577 and 3,546
     - 6,258 and 6,260

A script outside the repository read every file back. Every file exists and is
not empty, and in all three variants:

* each Liberty view is named after its level and corner (for example
  ``library (pwt_slice_slow)``), holds its level's cell, and has exactly the
  LEF's pins, 773 for the slice and 849 for the top, which are the netlist's
  771 and 847 port bits and the two supply pins;
* the LEF holds ``MACRO pwt_slice`` of 83.16 x 187.65 um or ``MACRO pwt_top``
  of 428.22 x 258.12 um;
* each SPEF has the IEEE 1481 header with the level's design name and 33,212
  nets for the slice or 33,963 for the top. The SS, TT and FF files are
  identical but for their date line, and equal to the flow's ``6_final.spef``
  but for that line;
* the netlist holds the level's module and is the flow's ``6_final.v`` byte
  for byte, and the GDS is the flow's ``6_final.gds``;
* each SDC begins with the line that names its files and creates its clocks.

handoff-4
---------

Run ``handoff-4`` was ``make handoff`` itself at 18:13 with commit
``0c20853``, while the ordering ECO was still routing and the top's ECO was
still being rebuilt. It took 0.4 s, since every view of the three variants
that ``handoff-3`` wrote was up to date, and it ran no session. It found the slice's base and
eco variants and the top's base variant complete, and ended with::

    handoff: no top database of the order variant at 6_final, so build/handoff/top/order is not written
    handoff: FAIL, not handed off: slice/order top/eco

handoff-5
---------

Run ``handoff-5`` handed off the slice's order variant at 19:10 with commit
``09024d6``, once ``make slice-order`` had written its final database (19:05)
and GDS (19:10)::

    make handoff-slice HANDOFF_VARIANT=order HANDOFF_OLD=build/eco/src/applied

The ECO's own run was told not to rebuild ``build/eco/src/applied`` (``make
-o``), which is older than the top's ``constraints/top/boundary.sdc``, so the
database check was given the same file. The slice's patched constraints
passed their own check. ``build/slice/views_order`` did not exist yet, so the
hand-off wrote the Liberty and LEF views in its own sessions, with the RVT
libraries loaded. It took 429 s while the ECO's sign-off ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Bytes
     - Content
   * - GDS
     - 56,322,210
     - The flow's ``6_final.gds``
   * - LEF
     - 123,755
     - ``MACRO pwt_slice``, 83.16 x 187.65 um, 773 pins
   * - Netlist
     - 4,128,984
     - The flow's ``6_final.v``, 771 port bits, 125 RVT cells
   * - Liberty, SS, TT and FF
     - 635,889, 634,683 and 634,177
     - ``pwt_slice_<corner>``, 773 pins, 1,175 timing arcs (1,174 in the
       eco variant)
   * - SPEF, each corner
     - 72,261,103
     - 34,136 nets, the flow's ``6_final.spef`` but for the date line
   * - SDC, func and shift
     - 3,651 and 3,620
     - From ``signoff/pwt_slice_eco.toml``, the same commands as the eco
       variant's, because the ECO's patch leaves the slice's constraints
       unchanged

The read-back script of ``handoff-3`` found no failure. The database was not
rewritten while the hand-off ran (still 19:05:59 after it).

The top's eco variant was not handed off. At 19:08 no ``make top-eco`` was
running any more, but ``build/top/results/asap7/pwt_top/eco/6_final.odb`` was
still the one of 12:12, older than the top's changed constraints, so its check
would fail and the variant was left for the rebuild. The top has no order
variant yet.

Checks seen to fail
-------------------

Each check that the hand-off added failed once on a real or planted input
before it was relied on:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Input and message
   * - Database older than its inputs
     - The slice's order database during the ECO's rerun, as above.
   * - Patched constraints older than the level's own
     - ``make handoff-top HANDOFF_VARIANT=order``: ``build/eco/src`` was
       written before the top's change of ``constraints/top/boundary.sdc``,
       and the check named that file.
   * - Flow views older than the database
     - A planted slice tree in ``build/handoff/selftest`` (since removed) with
       ``views_eco`` older than its database: the check failed, and with the
       views made newer it passed.
   * - Slice hand-off views missing for the top
     - ``make handoff-top HANDOFF_VARIANT=base`` before the slice's eco
       variant was handed off.

Not checked in this run: no timing session read the new views, so the
statement that the top's hand-off views reproduce the top flow's slack rests
on the earlier run on the base top built against the base slice.

handoff-6
---------

Run ``handoff-6`` handed off the closed top (eco variant, ``top-eco-9``'s
database, restored after ``top-eco-10`` was stopped) with commit
``5c88896``::

    make handoff "HANDOFF_OLD=build/eco/src/applied build/top/results/asap7/pwt_top/eco/6_1_fill.odb"

The ECO's settings and the top's constraints changed after that database
was built, so make counts it out of date, and the ECO's fill database is
named as old to hand off the database as built. Its views were therefore
written with the top's current constraints, which limit the slice inputs'
transition. All eleven files were written in about 6 minutes: the GDS
(117,508,842 bytes), LEF (135,434), netlist (3,847,652), Liberty at SS, TT and
FF (680,904, 679,894 and 679,452), one SPEF per corner (58,970,448 each) and
both modes' SDC. The top's order variant does not exist, so it was not
written. The files were not read back by a timing session.

handoff-7
---------

Run ``handoff-7`` handed off the closed levels of this build (the slice of
``slice-eco-21`` and its base, the top of ``top-eco-14`` and its base of
``top-route-10b``) with commit ``910d7fc``, one variant at a time::

    make handoff-slice HANDOFF_VARIANT=base
    make handoff-slice HANDOFF_VARIANT=eco
    make handoff-top HANDOFF_VARIANT=base
    make handoff-top HANDOFF_VARIANT=eco

Each wrote its eleven files in 90 to 159 seconds. Each GDS equals the flow's
``6_final.gds`` byte for byte. Each SPEF of the slice's two variants and of
the top's base equals the flow's ``6_final.spef`` except for the date line.

The top's eco SPEF did not. Every one of its 36,078 nets read less
resistance than in the flow's final SPEF, by about 2.5 times on long nets
(``core_clk``'s port net 40.0 ohm in one resistor, against 139.7 ohm in
four segments), and 188 nets a different capacitance. The flow's final
SPEF, which flat timing reads, matches the sign-off's own extraction
(139.7 ohm for ``core_clk``, ``signoff-top-9``). The cause: the top's ECO
rebuilds its closed database from its DEF with the final slice abstract
(``flow/top/refresh_slice.tcl``), reading the kit's technology LEF afresh,
which has no via resistances, while the flow's sessions load the platform's
layer and via resistances whenever they load a design. The hand-off's
extraction session read the database alone. It now sources the platform's
resistance settings before extracting, as the flow's final report does
(``scripts/handoff.mk``). Run again with that change, the top's eco SPEF
equals the flow's final SPEF except for the date line and the names of
fill cells in the name map, which carry no parasitics; every net section is
identical.

handoff-8
---------

Run ``handoff-8`` handed off the order variants, the signed-off ordering
ECO (``slice-order-6``, and ``top-order-4`` against its views), at commit
``df770be`` with two changes to ``scripts/handoff.mk`` that the run found::

    make handoff-slice HANDOFF_VARIANT=order HANDOFF_OLD="build/eco/src/applied build/slice/results/asap7/pwt_slice/order/5_2_route.odb"
    make handoff-top HANDOFF_VARIANT=order HANDOFF_OLD="build/eco/src/applied build/slice/results/asap7/pwt_slice/order/5_2_route.odb"

The slice stage's first route database had been deleted by a mistaken
rebuild (Slice ordering ECO runs, ``slice-order-6``), so the check is told
to take it as old. The check of the slice's flow views did not take
``HANDOFF_OLD`` and failed on it; it now does. The top's order variant then
stopped on ``build/eco/src/flow/top/slice_margin.sdc``: the flow's own
margin file has no patched copy, and it is now taken as it is, as ``make
top-order`` does. The slice wrote its eleven files in 82 s and the top in
262 s. Both GDS files and netlists equal the flow's final files; the
slice's SPEF equals its final SPEF except for the date line, and the top's
except for the date line and the names of fill cells in the name map.

The top's Liberty views of the eco and order variants are written with the
top's flow constraints, which include that margin (60 ps more setup
uncertainty at the slice clock pins), so an arc from a top port whose path
ends in a slice would carry up to 60 ps more setup than the sign-off reads.
Whether any such arc exists was checked once (``views-margin-1``, below).

The top's views with and without the margin (``views-margin-1``)
-----------------------------------------------------------------

At ``34d859a``, the top's slow view of the eco variant was written again
from ``top-eco-14``'s database in a session of its own, with the same
command and slice views as ``handoff-7``, but from the joined view
constraints with the one line of the margin file left out
(``set_clock_uncertainty -setup 88 [get_pins {u_slice*/core_clk}]``; 139
of 140 lines). The two files, both 681,351 bytes, differ in no line other
than the date. So no arc of the top's slow view carries the margin: every
path from a top port is captured at the top's own registers before it
reaches a slice. The typical and fast views were not written again; the
margin is a setup uncertainty on the same pins at each corner, and the
view's arcs come from the same paths, so they are expected to be
unaffected too, but that was not run. The order variant was not written
again either; its constraints differ from the eco variant's only in the
constant on ``u_slice*/xmit_header[11]``.

Release build (``handoff-9``)
-----------------------------

After ``make-signoff-4`` (commit ``cd16999``), ``make handoff`` ran in that
run's work tree on its databases and wrote every variant of both levels
(base, eco and order) in 760 s: eleven files in each of
``build/handoff/slice/{base,eco,order}`` and
``build/handoff/top/{base,eco,order}``, and each mode's SDC. Its last lines::

    handoff: top, order variant at 6_final, into build/handoff/top/order, timed with the slice views in build/handoff/slice/order
    handoff: top views complete in build/handoff/top/order

The views were not compared with those of ``handoff-7`` and ``handoff-8``,
whose top was the earlier recorded one.
