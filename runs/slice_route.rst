Slice routing, first attempt
============================

Run ``slice-route-1`` routed the slice after ``slice-cts-1`` with the flow of
commit ``195898b`` (6 threads). It was stopped before it wrote a database, so
the run was repeated (``slice-route-2``).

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

Its log shows the later passes converging, each taking most of an hour::

    [INFO DRT-0199]   Number of violations = 2095.     (1st pass, 70 minutes)
    [INFO DRT-0199]   Number of violations = 1578.     (2nd pass, 55 minutes)
    [INFO DRT-0199]   Number of violations = 65.       (3rd pass, 35 minutes)
    [INFO DRT-0199]   Number of violations = 8.        (4th pass, 6 minutes)

It was stopped during the fifth pass. The placed picture shows the logic packed
into the north and middle of the slice at the placement density of 0.62,
with the south centre empty, so the local pin density on M2 is far above the
31.7% average that global routing saw.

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

Second routing run
------------------

Run ``slice-route-2`` repeated detailed routing from the same global route at
eight threads (flow of commit ``028e85e``, which differs from ``195898b`` only
in the thread count and in reports). It gave the same 14,282 violations after
the first pass, so the router repeats itself at a fixed database, and it
converged to none in the seventh pass::

    [INFO DRT-0199]   Number of violations = 14282.    (39 minutes)
    [INFO DRT-0199]   Number of violations = 2095.     (53 minutes)
    [INFO DRT-0199]   Number of violations = 1578.     (45 minutes)
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.        (5th pass, guides)
    [INFO DRT-0199]   Number of violations = 0.        (6th pass, stubborn tiles, 21 minutes)
    [INFO DRT-0267] cpu time = 22:11:17, elapsed time = 03:15:14

The last eight were spacing faults and shorts between clock nets and the
M2 and M3 supply rails, and two shorts between signal nets. Wire length was
297,494 um (M3 122,062 um, M5 64,268 um, M6 only 7,406 um, since the M6
straps take most of that layer) with 387,360 vias.

Trials to shorten detailed routing
----------------------------------

Two trials at four threads tried to take the router's load off M2 and M3 and
were judged at global route.

``slice-route-b1`` placed the slice again at a density of 0.56, to spread the
cells into the empty south centre. The wire length rose, and global routing
failed::

    M3              418886        226466           54.06%             0 /  2 /  5
    M4              316555         81885           25.87%             2 /  0 / 12
    Total          1623656        537957           33.13%             3 /  3 / 27
    [INFO GRT-0018] Total wirelength: 372380 um
    [ERROR GRT-0116] Global routing finished with congestion.

``slice-route-b2`` kept the placement and clock tree of ``slice-cts-1`` and
reserved more of the lower layers in global routing (0.5 on M2, 0.35 on M3 and
0.2 above, against the platform's 0.25 on every layer). Global routing failed
with 16 overflows, mostly on M5 and M4. In both trials the demand moved to the
layers above, which are as full over the memories' pin edges.

Neither setting was kept. The slice routes clean at its present outline, but
slowly, because the logic between the two line memories is dense on every
layer up to M5. A wider outline before it is frozen, or a sparser supply grid
on M5 and M6 (the straps are 5.4 um apart, against the platform's 12 um),
are the two changes that this points to; both change the slice's LEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-1``
     - ``slice-route-b1``
     - ``slice-route-b2``
   * - Placement density
     - 0.62
     - 0.56
     - 0.62
   * - Layer reserve in global routing
     - 0.25
     - 0.25
     - 0.5 M2, 0.35 M3, 0.2 M4 to M6
   * - Global-route wire length (um)
     - 356,932
     - 372,380
     - 366,959
   * - Global-route overflow
     - 0
     - 27
     - 16

Rebuild with a sparser grid over the logic
------------------------------------------

The machine was replaced, so the slice was built again from synthesis
(commits ``a6f7da6`` to ``1d99dfc``). Four changes went in together, each
aimed at a miss of ``signoff-slice-2`` or at the routing time:

* The M5 straps over the logic stand 10.8 um apart instead of 5.4 um, so
  half the stacked vias from the M2 rails to M5 are gone. The rails' own
  drop over 5.4 um is a fraction of a millivolt, so the wider pitch costs no
  IR margin. The frozen pin plan keeps its pins clear of the old 5.4 um
  places, of which the new straps take every other one.
* Every memory has its own M5 straps 2.16 um apart, joined to its M4 supply
  bars and to the M6 straps, for the drop at the address memories.
* Placement runs routability-driven with padding (first two sites a side in
  global and one in detailed placement, then one in detailed placement only).
* The address memories hang one tree level above the flops, and repair
  margins changed (below).

``slice-cts-2`` repaired hold with a margin of 25 ps on every path. That
asked for buffers at 6,184 endpoints and stopped at the buffer limit::

    [INFO RSZ-0046] Found 6184 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6450 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Hold went back to 10 ps, and a constraint file that only the flow reads
moves the minimum input delay to -15 ps, so that inputs get 25 ps. With it,
``slice-cts-3`` inserted 2,657 hold buffers at 950 endpoints and reported
setup +4.1 ps and hold +11.6 ps at SS. The address memories are clocked at
314 to 316 ps, against 296 to 362 ps at the flops (estimated parasitics).

Global routing of both trial placements overflowed at one spot::

    slice-route-3   M2 3, M3 2, M4 7, M5 11, M6 5     Total 28   412,501 um
    slice-route-b3  placement as in slice-route-2     Total 26   364,025 um

Every overflow lay between x = 15 and 25 um and y = 171 and 187 um, the
north-east corner of the byte enable memory under address way 1, where the
compare channel between ways 0 and 1 drains south through a 2 um gap, now
narrowed further by the memories' own M5 straps. The byte enable memory
moved 4 um further down (``862f917``), and global padding was dropped, since
it stretched the wire by 13%. Both placements then routed globally with no
overflow:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-2``
     - ``slice-route-4``
     - ``slice-route-b4``
   * - Grid over the logic (M5 pitch)
     - 5.4 um
     - 10.8 um
     - 10.8 um
   * - Placement
     - timing-driven
     - routability-driven, one site of padding
     - timing-driven, no padding
   * - Global-route wire length (um)
     - 356,932
     - 376,083
     - 355,879
   * - Global-route usage
     - 31.67%
     - 32.93%
     - 31.24%
   * - Hold buffers at global route
     - 
     - 240
     - 174
   * - First detailed pass
     - 14,282 (39 min, 8 threads)
     - 14,079 (31 min, 8 threads)
     - 8,039 at 90% (stopped; the other had 8,152 there)

The first detailed pass left as many faults as before::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0    691      0    190      0    104      0     20      0      3
    Metal Spacing       23    385      0    767      0    275      0    142      0     27
    Recheck             14   1936      0   1277      0    387      0     86      0      8
    Short                0   1351     81    572     12    155     17    114      1     18
    eolKeepOut           0   3819      0    658      0    483      0     76      0     15

So neither the sparser grid nor the padding nor routability-driven
placement is the cause of the slow detailed route: M2 end-of-line keep-out
fell only from 4,050 to 3,819. What the figures point to instead is the
vertical wire. The slice carries 256-bit buses from its north edge to its
south edge past the two line memories, global routing puts 60% of the M3
tracks and 37% of M5 in use against 23% of M4 and 3% of M6, and the router
spent 31 minutes on a first pass alone, where ASAP7 blocks of 21,000 to
35,000 cells have been seen to finish all of detailed routing in about
twenty. The next trial moves vertical demand from M3 to M5 by reserving
more of M3 in global routing, now that M5 is free over the logic.

``slice-route-4`` then converged in the same way as ``slice-route-2``, in
two thirds of the time, with no change to the router's settings::

    [INFO DRT-0199]   Number of violations = 14079.    (31 min)
    [INFO DRT-0199]   Number of violations = 2068.     (38 min)
    [INFO DRT-0199]   Number of violations = 1597.     (29 min)
    [INFO DRT-0199]   Number of violations = 37.       (14 min)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:08:27, elapsed time = 02:04:19

Wire length was 312,630 um with 400,107 vias. The routed slice's final
report at SS read setup -39.2 ps and hold +12.8 ps; at FF the clock tree
spans 154.3 to 211.9 ps from the slice pin (57.6 ps), and 244.6 to 323.8 ps
at SS (79.2 ps). Every setup miss is an input whose hold buffers drive a
long wire: the flow's extra 15 ps on input hold put up to eight
``BUFx2`` on some of them, one of which drives 15.5 fF at a 105 ps slew::

    564.6  848.0 ^ input external delay
     66.3 1004.7 ^ hold6669/Y (BUFx2_ASAP7_75t_L)
    -39.2   slack (VIOLATED)

The slice's ECO stage repairs that (``runs/slice_signoff.rst``). The
detailed route still takes two hours at eight threads against the aim of
about one, so the routing-time target stays open. Its cause is not the
grid or the placement settings tried here, since the first pass left the
same count with each of them.

The routed picture, ``runs/slice_route.png``, is of ``slice-route-4``.

Fifth routing, with the rail-end straps
---------------------------------------

``slice-route-5`` (``954e4bc``, eight threads from the floorplan on)
rebuilt the slice with the four M5 strap pairs at the rail ends
(``runs/slice_signoff.rst``). Placement took ten minutes and global routing
had no overflow (379,671 um, 33.5% of the resources, M3 at 51.6%). Detailed
routing converged as before, in 2 h 27 min on a machine that also ran the
top's routing and the ECO trials::

    [INFO DRT-0199]   Number of violations = 14758.
    [INFO DRT-0199]   Number of violations = 2049.
    [INFO DRT-0199]   Number of violations = 1607.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:28:24, elapsed time = 02:26:48

The final report read setup -28.7 ps at SS, and the clock tree at 247.1 to
323.2 ps at SS (76.1 ps) and 155.8 to 210.3 ps at FF (54.5 ps) from the
slice pin. The new straps cost the routing nothing visible: the first pass
left 14,758 faults against 14,079. The routing-time target stays open.

The routed slice's abstract covers 0.103 to 82.643 um on every layer,
where ``slice-route-4``'s covered 0.085 to 82.499 um, because the
abstract's obstructions follow the extent of the placed cells. The top of
``top-route-7`` and ``top-route-8`` was built against the older one.

The routed picture, ``runs/slice_route.png``, is now of the ECO'd slice of
``slice-route-5`` (``slice-eco-18``), which has the same layout.

Sixth routing, with the grid cut 1.8 um from the memories
---------------------------------------------------------

``slice-route-6`` (``20c4c2e``, eight threads) placed the slice again with the
memory grids' cut at 1.8 um (``runs/slice_signoff.rst``, Rails along the
memory halos). Global routing ended with 17 overflows of one track each in
the corner between the byte enable memory and the west address memories
(x = 16.5 to 19.4 um, y = 168.7 to 175.6 um), and the stage stopped::

    Total          1627814        549008           33.73%             2 /  2 / 17
    [ERROR GRT-0116] Global routing finished with congestion.

Letting the first route end with overflows (``-allow_congestion``) only
moved the stop to the route after repair, since ORFS's incremental routes
accept none. Freeing every track of a box around the corner in a global
route hook (``set_global_routing_region_adjustment``, adjustment 0) made
it worse: the router reported five times the M2 resources and 54 overflows,
most of them along the box's west edge at x = 12.5 um. ``slice-route-5``'s
placement, with the 2 um cut, had routed with none, so that grid stays and
the three rails are joined to it on the routed slice by the ECO stage
instead. The placement is a fragile one there: the compare channel between
address ways 0 and 1 drains past the byte enable memory's corner, as the
floorplan's notes say.
