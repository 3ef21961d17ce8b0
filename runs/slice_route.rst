Slice routing, first attempt
============================

Run ``slice-route-1`` routed the slice after ``slice-cts-1`` with the flow of
commit ``195898b`` (6 threads). It had not finished when the session ended,
so this record holds what it printed by then, and the run must be repeated.

Global routing was clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1623625        514171           31.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 356932 um

Detailed routing's first pass took 52 minutes and left 14,282 violations,
most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0    732      0    222      0     85      0     11      0      0
    Metal Spacing       30    376      0   1009      0    239      0    133      0      6
    Short                0   1448     83    580     18    200     14     96      1     16
    eolKeepOut           0   4050      0    774      0    426      0     42      0      0

The first optimization pass had started with the same count when the run was
stopped. The cause is not settled. The placed picture shows the logic packed
into the north and middle of the slice at the placement density of 0.62,
with the south centre empty, so the local pin density on M2 is far above the
31.7% average that global routing saw. The next run should spread the cells
over the whole core (a lower placement density and padding on the densest
cells) and reserve M2 and M3 capacity in global routing, judged at global
route and on a trial detailed route before the full one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-1``
   * - Global-route overflow
     - 0 (31.67% of the resources used)
   * - Wire length after the first detailed pass (um)
     - 298,708
   * - Vias
     - 394,929
   * - Violations after the first detailed pass
     - 14,282
   * - Detailed routing, first pass
     - 52 minutes on 6 threads
