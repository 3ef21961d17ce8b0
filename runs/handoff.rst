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
