Runs
====

Each row is a run that decided something. Times are at SS in the functional
mode with ideal clocks unless the stage is after the clock tree. Cell area is
standard cells without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``model-1``
     - ``34d8afd``
     - protocol
     - both Murphi models and seven broken variants
     - 
     - 
     - 
     - 
     - 
     - 
     - doc/protocol_models.rst
   * - ``synth-1``
     - ``fa6e4b2``
     - slice, top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,215 (slice)
     - first_synthesis.rst
   * - ``function-1``
     - ``34d8afd``
     - top
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``slice-place-1``
     - ``fa6e4b2`` RTL
     - slice
     - detailed placement
     - +30.2
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 3,889 (synthesis)
     - slice_place.rst
   * - ``top-place-1``
     - ``88900fb`` RTL
     - top
     - placement repair
     - -0.8
     - -0.8
     - +11
     - 0 (trial route)
     - not run
     - 3,549
     - top_place.rst
   * - ``function-2``
     - ``3b89834``
     - top, slice
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``ci-1``
     - ``90d8b4c``
     - top, slice
     - CI from a clean clone, 9 of 9 steps passed in 27 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-place-2``
     - ``fdebfea``
     - top
     - placement repair
     - -0.4
     - -0.4
     - +11.0
     - not run
     - not run
     - 3,549 (``top-place-1``)
     - top_place.rst
   * - ``slice-cts-1``
     - ``195898b``
     - slice
     - clock tree and repair
     - +4.0
     - 0
     - +18.1 (SS)
     - 
     - 
     - 
     - slice_cts.rst
   * - ``ci-2``
     - ``195898b``
     - top, slice
     - CI from a clean clone, 10 of 10 steps passed in 36 minutes, mutants passing at both levels
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``slice-route-1``
     - ``195898b``
     - slice
     - detailed routing, stopped in its first optimization pass
     - 
     - 
     - 
     - 0 (global route)
     - 14,282 (router)
     - 
     - slice_route.rst
   * - ``slice-route-b1``
     - ``028e85e``
     - slice
     - global route after placement at a density of 0.56, failed
     - 
     - 
     - 
     - 27
     - 
     - 
     - slice_route.rst
   * - ``slice-route-b2``
     - ``028e85e``
     - slice
     - global route with more of M2 and M3 reserved, failed
     - 
     - 
     - 
     - 16
     - 
     - 
     - slice_route.rst
   * - ``slice-route-2``
     - ``028e85e``
     - slice
     - detailed routing, clean in the seventh pass (3 h 15 min at 8 threads), GDS
     - -22.9 (sign-off)
     - -539 (sign-off)
     - -6.1 at FF (sign-off)
     - 0 (global route)
     - 0 (router), DRC pass
     - 4,836
     - slice_route.rst
   * - ``function-3``
     - ``cdb8ef4``
     - top, slice
     - bench from random starts; gate simulation of the slice's synthesized and clock-tree netlists passes 24 of 24
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``signoff-slice-1``
     - ``f35d83b``
     - slice
     - whole sign-off run: 22 checks pass; power, IR, parasitics, slack and slew fail
     - -22.9
     - -539
     - -6.1 at FF
     - 
     - DRC pass
     - 4,836
     - slice_signoff.rst
   * - ``signoff-slice-2``
     - ``1cec831``
     - slice
     - whole sign-off run: 24 checks pass; IR drop 1.91%, slack and slew fail
     - -22.9
     - -539
     - -6.1 at FF
     - 
     - DRC pass
     - 4,836
     - slice_signoff.rst
   * - ``flat-dev-1``
     - ``f87a919``
     - top, slice
     - flat timing and clock insertion on estimated parasitics, before routing
     - -221.5
     - 
     - -153.0 at FF
     - 
     - 
     - 
     - flat_timing.rst
   * - ``ci-3``
     - ``0d23c56``
     - top, slice
     - CI from a clean clone with three groups side by side, 10 of 10 steps passed in 19.5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flat-dev-2``
     - ``346151e``
     - top, slice
     - flat timing and clock insertion, routed slice extracted, top estimated from its global route: clock targets met, no boundary path fails
     - -72.2 (inside the top)
     - -1,968.9
     - -2.9 at FF (inside the top)
     - 
     - 
     - 
     - flat_timing.rst
   * - ``top-route-1``
     - ``b5bbba1``
     - top
     - placed again against the routed slice's views, trunk and trees, routed (0 violations after five passes, detailed route 151 min at 4 threads), GDS; signoff routing, placement, grid and macros pass, IR 10.1% VDD and 13.9% VSS
     - -41.2 (flow, extracted)
     - 
     - -1.3 (flow)
     - 0
     - 0 (router)
     - 
     - top_route.rst
   * - ``flat-final-1``
     - ``b658bea``
     - top, slice
     - flat timing and clock insertion on the final netlists of slice-route-2 and top-route-1, extracted: insertion 513.3 ps, skew 64.8 ps in each slice and 79.2 ps across; one boundary miss (scan_out[7])
     - -52.4 (scan_out[17])
     - -2,199.8
     - -5.5 at FF (tx_data[165])
     - 
     - 
     - 
     - flat_timing.rst
   * - ``own-final-1``
     - ``b658bea``
     - top, slice
     - scan shift of all 19 chains through the routed top and slices, four-state reset on both final netlists, SLVT share 3.85% and 2.61%: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``signoff-top-1``
     - ``d10558c``
     - top
     - whole signoff run in both modes on top-route-1: 23 pass; fail structure, electrical, slack, drc (72 M6.W.3), record; IR open
     - -58.0 (scan_out[17])
     - 
     - -11.4 at SS
     - 
     - 72 (M6.W.3)
     - 4,245.3
     - top_signoff.rst
   * - ``ir-exp-5``
     - ``b658bea``
     - top
     - the reworked grid and bumps built on top-route-1's cells, signoff --only ir: 1.29% VDD, 1.74% VSS (ir-exp-3 to -7 compare grids)
     - 
     - 
     - 
     - 
     - 
     - 
     - top_signoff.rst
   * - ``top-route-2``
     - ``cbdb084``
     - top
     - the first top run with the reworked grid, chains ending at their ports, the free test_mode, the new margins and the spacing-only trunk rule: global route 0 overflow with setup +5.4 ps and hold at its 20 ps margin; stopped in detailed routing when the start-up fix changed the top's RTL
     - +5.4 (global route)
     - 
     - +20.0 (global route)
     - 0
     - 
     - 
     - top_signoff.rst
   * - ``tb-startup-1``
     - ``09280eb``
     - top
     - bench with the start-up order in core_reset, signoff --only bench,mutants,coverage: 12 runs pass; mutants 29 of 30, control 20 of 20; coverage 99.7% lines, 98.0% branches; fails on the RTL before the start-up fix
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``ci-4``
     - ``3ee2038``
     - top, slice
     - CI from a clean clone with the start-up fix and the new bench checks, 10 of 10 steps passed in about 20 minutes while the top routed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-route-3``
     - ``34de890``
     - top
     - the start-up fix's RTL through the flow of ``top-route-2``, eight threads, against the views of ``slice-route-2``: global route 0 overflow (+9.83 ps), detailed route 0 violations after about twelve passes (98 min), GDS; final report insertion 402.0 to 501.3 ps, hold +15.8 ps SS, +2.6 ps FF; its databases were lost when the machine was replaced
     - -7.0
     - 
     - +2.6 (FF)
     - 0
     - 0 (router)
     - 
     - top_signoff.rst
   * - ``signoff-top-2``
     - ``34de890``
     - top
     - whole signoff run with --record on ``top-route-3``, cut off by the machine's stop: lock to macros passed (13 checks); slack fails on setup -7.0 ps at two snoop answer registers; electrical open, 6 slew pins at SS up to 0.364 ns and 2 at TT; drc, ir, lvs and the rest not seen; its figures rows in runs/signoff.csv are the only output kept
     - -7.0
     - 
     - +2.6 (FF)
     - 
     - not seen
     - 
     - top_signoff.rst
   * - ``slice-eco-1``
     - ``97e1464``
     - slice
     - ECO stage on the routed slice of ``slice-route-2``, four threads: incremental detailed route at 2,648, 641 and 593 violations after three passes of about 40 minutes each; stopped, no database
     - 
     - 
     - 
     - 
     - 593 (router, stopped)
     - 
     - slice_signoff.rst
   * - ``ci-5``
     - ``675c0ed``
     - top, slice
     - CI from a clean clone with an empty HOME on the replaced machine, 10 of 10 steps passed in about 10 minutes (top bench and mutants 187 s, slice 65 s, the slice placement 406 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``slice-cts-2``
     - ``a6f7da6``
     - slice
     - tree and repair with a 25 ps hold margin on every path: 6,184 hold endpoints, 6,450 buffers, stopped at the buffer limit (RSZ-0060)
     - 
     - 
     - -46.4 (memory input, not repairable)
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-cts-3``
     - ``862f917``
     - slice
     - tree and repair with 10 ps hold and 25 ps on inputs (flow-only constraint): 2,657 hold buffers; insertion 295.8 to 362.2 ps (estimated), address memories at 314 to 316 ps
     - +4.1
     - 0.0
     - +11.6 (SS)
     - 
     - 
     - 
     - slice_route.rst
   * - ``slice-route-3``
     - ``a6f7da6``
     - slice
     - global route after routability-driven placement with two sites of padding: failed at the byte enable memory's corner
     - 
     - 
     - 
     - 28
     - 
     - 
     - slice_route.rst
   * - ``slice-route-b3``
     - ``a6f7da6``
     - slice
     - the same grid with the placement settings of slice-route-2: global route failed at the same corner (six threads)
     - +2.1 (tree)
     - 
     - +11.7 (tree)
     - 26
     - 
     - 
     - slice_route.rst
   * - ``slice-route-4``
     - ``862f917``
     - slice
     - byte enable memory 4 um lower, one site of padding in detailed placement: global route 376,083 um, detailed route 14,079 after the first pass, 0 after seven passes in 2 h 04 min (eight threads); final report setup -39.2 ps on inputs
     - -39.2
     - -161.8
     - +12.8 (SS, flow constraints)
     - 0
     - 0 (router)
     - 4,912 (sign-off)
     - slice_route.rst
   * - ``slice-route-b4``
     - ``862f917``
     - slice
     - the same floorplan with timing-driven placement and no padding (six threads): global route 355,879 um, 8,039 violations at 90% of the first pass, stopped
     - 
     - 
     - 
     - 0
     - 
     - 
     - slice_route.rst
   * - ``views-grt-1``
     - ``1d99dfc``
     - slice
     - timing views over the global route of slice-route-4: clock tree path 199.0 to 277.7 ps at SS (the tree stage's estimate was 296 to 362 ps; routed 175.2 to 264.6 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``signoff-slice-3``
     - ``1d99dfc``
     - slice
     - whole signoff run with --record on slice-route-4: 25 checks pass; slack open (setup -33.9 ps on 19 inputs, hold -0.3 ps at FF), ir open (1.27% VDD, 1.77% VSS at the memory clock buffers), electrical fails only on the stale slew row
     - -33.9
     - -125.2
     - -0.3 (FF)
     - 
     - 0
     - 4,912
     - slice_signoff.rst
   * - ``own-slice-3``
     - ``1d99dfc``
     - slice
     - own scripts on slice-route-4: floorplan check PASS, utilization PASS (52.3% start, routed +3.7 points), scan shift of 4 chains of 1,675 bits PASS (389 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-2``
     - ``d488e1a``
     - slice
     - ECO stage at four threads on slice-route-4: threshold-voltage swaps take setup from -39.2 to +12.8 ps with no new cell, 106 hold buffers give +10.0 ps at FF, 350 nets to reroute; stopped in the first routing pass
     - +12.8
     - 0.0
     - +10.0 (FF)
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-3``
     - ``ad7aca2``
     - slice
     - ECO stage with the memory clock buffer move, four threads: three starts stopped by faults of the new step (no strap found in the top row, a strap test that ignored y), then stopped for slice-eco-4
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``top-cts-5``
     - ``a6f7da6``
     - top
     - tree against the placed slice's abstract with the latency given by hand: hold -117.1 ps in the repair's view, 4,540 hold buffers, global route into overflow; stopped
     - -32.8
     - -120.9
     - -117.1
     - overflow
     - 
     - 
     - top_route.rst
   * - ``top-route-6``
     - ``1d99dfc``
     - top
     - tree against views-grt-1, then routing at six threads: global route 0 overflow (673,460 um), detailed route 0 violations in 1 h 32 min; tree estimate insertion 494.8 to 574.6 ps, setup +19.0 ps, hold +9.4 ps SS
     - +19.0 (tree)
     - 0.0
     - +9.4 (SS, tree)
     - 0
     - 0 (router)
     - 
     - top_route.rst
   * - ``top-gds-6``
     - ``ad7aca2``
     - top
     - GDS and final report of top-route-6 against the base slice's views: insertion 407.3 to 553.4 ps (trunk to the slice pins 232 to 235 ps), setup -29.2 ps, hold -58.4 ps at SS and -0.1 ps at FF on slice-to-top paths
     - -29.2
     - -252.1
     - -58.4 (SS)
     - 
     - 
     - 
     - top_route.rst
   * - ``top-eco-1``
     - ``67c1700``
     - top
     - top ECO stage with the slice clock delay made in the database under annotated parasitics: EST-0104 at the third slice
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``top-eco-2``
     - ``67c1700``
     - top
     - top ECO stage with insert_buffer for the slice clock delay: crash in rsz::Resizer::insertBufferPostProcess
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``top-eco-3``
     - ``67c1700``
     - top
     - top ECO stage with the delay made before parasitics are loaded, two threads: four delay buffers per slice pin take hold from -58.4 to +15.1 ps at SS; swaps, 3 buffers and 43 hold buffers leave setup met and hold +30.1 ps SS, +30.0 ps FF in the repair's view; 2,907 nets to reroute
     - 0 failing
     - 0.0
     - +30.0 (FF)
     - 
     - 
     - 
     - top_route.rst
   * - ``signoff-top-3``
     - ``ad7aca2``
     - top
     - whole signoff run with --record on top-gds-6 against the routed base slice's views: 20 checks pass (ir now passes, 1.29% and 1.74%); slack fails (hold -58.4 ps SS, setup -29.2 ps across the slice boundary), lvs 25 shorts and macros LEF differences from building against the placed slice's abstract, clocks 2 slew pins at TT (63.4 ps), electrical 2 slew pins; drc and record not reported when stopped
     - -29.2
     - -252.1
     - -58.4 (SS)
     - 
     - not seen
     - 
     - top_signoff.rst
   * - ``slice-eco-4``
     - ``ad7aca2``
     - slice
     - ECO stage at eight threads with the memory clock buffer move: repair as slice-eco-2, 357 nets to reroute, DRT-1231 on an untouched pin, then 2,691 and 1,812 faults after two passes; stopped, no database
     - +12.8 (repair view)
     - 0.0
     - +10.0 (FF, repair view)
     - 
     - 1,812 (router, stopped)
     - 
     - slice_signoff.rst
   * - ``ci-7``
     - ``53a3005``
     - top, slice
     - CI from a clean clone with an empty HOME while the ECO and sign-off runs held most of the machine: 10 of 10 steps passed in about 29 minutes, the slice placement 1,362 s of it (406 s in ci-5 on an idle machine)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci-8``
     - ``c775d86``
     - top, slice
     - CI from a clean clone with an empty HOME on an idle machine: 10 of 10 steps passed in about 20 minutes, the routability-driven slice placement 867 s of it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-place-6``
     - ``a6f7da6``
     - top
     - synthesis (16 s) and placement against the placed slice's abstract, four threads: setup -0.4 ps at placement; this LEF stayed in the database and caused the 25 LVS shorts of signoff-top-3
     - -0.4
     - -0.4
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``eco-bench-1 to -10``
     - ``b42b134 to 7df193a``
     - slice, top
     - the late ordering change as patches: patched bench 12 of 12 (eco-bench-6, -7), pipeline model passes and fails without the count restart (eco-model-1, -2), mutants 29 of 30 at each level (eco-signoff-slice-2, eco-signoff-top-2), size +437 cells and +5 flops a slice (eco-size-1), review runs eco-bench-8 to -10 (random traffic: BENCH FAIL on the turn-taking check, as on the frozen RTL)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_bench.rst
   * - ``ir-study-1``
     - 954e4bc
     - slice
     - grid-only static drop analysis of slice-route-4 with the committed grid and with four M5 strap pairs at the rail ends cut off by memory halos: 1.77%/1.27% to 0.64%/0.65%; scratch scripts not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``top-probe-1``
     - f46b52e
     - top
     - top-route-6's final database read with the placement estimate and with its SPEF: trunk to the slice pins 273 ps estimated against 233 ps extracted, top flops 25 ps apart
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``slice-eco-5 to -10``
     - 954e4bc to 409286d
     - slice
     - ECO stage trials on slice-route-4: resizer swaps made the global router drop the wires of every swapped cell's nets (eco-5: 71 nets rerouted, 975 faults at 60% of the first pass, DRT-1231); footprint sizing moved cells (eco-7); the resizer's swap crashed in grt::addDirtyNet without a global route (eco-9, -10)
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-11``
     - 409286d
     - slice
     - swap-only ECO on slice-route-4, four threads, 4 minutes, 490 swaps, no net rerouted; stage view setup +2.9, hold +2.0 at FF; sign-off slack run (signoff-slice-eco11): setup +12.8, hold -1.8 at FF at wr_data[24]
     - +12.8
     - 
     - -1.8
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-13``
     - ``93d2cac``
     - slice
     - ECO timed with the sign-off constraints: start -31.6 setup, -0.3 hold FF as sign-off read; 526 swaps, no net rerouted; sign-off slack run (signoff-slice-eco13): setup +18.9, hold -1.7 at FF at wr_data[24]
     - +18.9
     - 
     - -1.7
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``top-route-7``
     - 630f020
     - top
     - placement, tree and routing against slice-route-4's routed views, six threads; tree balanced with the trunk bias (slices as target, 478.1 ps; setup +23.9, hold +21.8 estimated); detailed routing killed by the kernel's out-of-memory killer in its second pass (1,708 faults) beside the slice's route and an ECO router trial
     - +23.9
     - 
     - +21.8
     - 0
     - 
     - 
     - top_route.rst
   * - ``slice-route-5``
     - 954e4bc
     - slice
     - floorplan to GDS with the four rail-end M5 strap pairs, eight threads: GR 0 overflow (379,671 um), DRT 14,758 faults after the first pass and 0 after seven in 2 h 27 min; final report setup -28.7 ps, insertion 247.1 to 323.2 ps at SS
     - -28.7
     - 
     - 
     - 0
     - 0
     - 
     - slice_route.rst
   * - ``slice-eco-16``
     - 7c964b0
     - slice
     - swap-only ECO with RVT for hold on slice-route-4; sign-off slack run (signoff-slice-eco16) setup +8.4, hold +10.0
     - +8.4
     - 
     - +10.0
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-17``
     - 7c964b0
     - slice
     - ECO on slice-route-5 with clock tree buffers among the swaps: 1,740 hold swaps, hold -16.3 ps at SS, stopped in buffering (RSZ-0074)
     - -7.8
     - 
     - -16.3
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-18``
     - 51bc4e6
     - slice
     - ECO on slice-route-5 with the tree kept out: 358 swaps, no net rerouted, 2.7 minutes; view +15.1 setup, +5.3 hold at FF
     - +15.1
     - 
     - +5.3
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``signoff-slice-4``
     - 2ac89a4
     - slice
     - whole sign-off of the ECO'd slice with --record, eight jobs: 27 pass; ir fails on VSS (1.64%, west-edge rail end); VDD 0.67%
     - +15.4
     - 
     - +5.3
     - 
     - pass
     - 4,921.9
     - slice_signoff.rst
   * - ``own-slice-4``
     - 51bc4e6
     - slice
     - floorplan check on 6_final, utilization (52.3% start, +3.8 routed) and scan shift of the 4 chains (1,675 bits each) on the ECO'd slice: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``top-route-8``
     - 93d2cac
     - top
     - detailed routing of top-route-7's tree again at seven threads after the out-of-memory stop
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``top-gds-8``
     - 93d2cac
     - top
     - final report and GDS of top-route-8 against the ECO'd slice's views (slice-route-5): setup -217.6 ps on two long M2/M3 nets into the slices, hold -6.8 ps at SS on three slice-to-top paths, +17.5 ps at FF; insertion 412.3 to 515.7 ps at SS, 103.4 ps skew
     - -217.6
     - -579.0
     - -6.8
     - 0
     - 0
     - 
     - top_route.rst
   * - ``top-eco-4``
     - 7c964b0
     - top
     - ECO on top-route-8: 145 swaps, 15 failing setup endpoints to 2; stopped in buffering with RSZ-0074
     - 
     - -138.3
     - -6.8
     - 
     - 
     - 
     - top_route.rst
   * - ``top-eco-5``
     - fe0412b
     - top
     - swap-only ECO on top-route-8 with the final slice abstract taken in (refresh_slice.tcl): 145 swaps, no net rerouted, 2.7 minutes; 2 setup endpoints, 3 hold endpoints and 60 slew pins left
     - 
     - -138.3
     - -6.8
     - 
     - 
     - 
     - top_route.rst
   * - ``ci-9``
     - d96f1f4
     - slice, top
     - CI from a clean clone with an empty HOME while the top routed beside it: 10 of 10 steps passed in about 25 minutes, slice placement 1,071 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``eco-route-1``
     - see the record
     - slice
     - ECO router that keeps every untouched wire, on 28 test buffers in a copy of slice-route-4: 56 nets and 5 held nets routed, 0 faults, 12 min 10 s at four threads, every other net's wiring identical; scripts committed in flow/eco_route
     - 
     - 
     - 
     - 
     - 0
     - 
     - slice_signoff.rst
   * - ``signoff-top-4``
     - fe0412b
     - top
     - whole sign-off of the ECO'd top with --record, twelve jobs: 22 pass; setup -135.6 ps on two long M2/M3 nets into the slices, slew and load on them, hold -6.8 ps at SS on three slice-to-top paths, one LVS short, two M5.S.2 and routing faults at the slices' east edges (abstract 0.144 um smaller), one M3.S.6
     - -135.6
     - 
     - -6.8
     - 
     - 2 + 1
     - 
     - top_signoff.rst
   * - ``flat-final-2``
     - fe0412b
     - slice, top
     - flat timing and clock measurement of both ECO'd levels: setup -248.4 ps into the slices (39 boundary endpoints), hold -5.8 ps at FF at tx_data[189]; insertion 543.1 ps, slice skew 77.3 to 78.5 ps, hierarchy 108.2 ps
     - -248.4
     - -1656.5
     - -5.8
     - 
     - 
     - 
     - flat_timing.rst
   * - ``own-top-4``
     - fe0412b
     - slice, top
     - SLVT share 4.66% (slice) and 2.57% (top), the reset simulation on the ECO'd gate netlists and the scan shift of all 19 chains (2,836 bits each, 5,126 s) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``ci-10``
     - 6d1d3f8
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's scan shift simulation: 10 of 10 steps passed in about 31 minutes, slice placement 1,160 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ir-study-2``
     - 20c4c2e
     - slice
     - grid-only drop study on slice-eco-18's layout with signoff-slice-4's powers: baseline 1.64% VSS as sign-off; memory grid cut at 1.8 um joins every rail, 0.65% VSS, 0.67% VDD, supply pins unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-route-6``
     - 20c4c2e to bb66a12
     - slice
     - placed again with the 1.8 um grid cut: global route stopped with 17 overflows under the west address memories (GRT-0116); letting the first route end with overflows stopped the route after repair; a freed region gave 54 overflows; abandoned, slice-route-5's grid kept
     - 
     - 
     - 
     - 17
     - 
     - 
     - slice_route.rst
   * - ``ir-study-3``
     - 266c20f
     - slice
     - rail patch on the routed slice (strap extensions, three-cut M3 jumpers): VSS 0.80%
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-19``
     - 266c20f
     - slice
     - ECO stage again on slice-route-5 (358 swaps, as slice-eco-18) with the rail patch; sign-off run signoff-slice-5: ir passes, placement check fails 7 flops under jumper vias
     - +15.4
     - 
     - +5.3
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``ir-study-4``
     - 28648d5
     - slice
     - rail patch with one-track jumpers kept off cells with M2 shapes: 29 jumpers, VSS 0.65%
     - 
     - 
     - 
     - 
     - 
     - 
     - slice_signoff.rst
   * - ``slice-eco-20``
     - 28648d5
     - slice
     - ECO stage with the final rail patch; signoff-slice-6 (6 jobs, --record): SIGNOFF PASS pwt_slice, 28 checks, setup +15.4, hold +5.3 at FF, drop 0.67% VDD and 0.65% VSS
     - +15.4
     - 0
     - +5.3
     - 
     - 0
     - 
     - slice_signoff.rst
   * - ``top-route-9``
     - 9a6690c to 797efd5
     - top
     - placed against slice-eco-18's views with the whole-outline abstract, balanced with per-group corrected estimates; tree stage stopped on a bracket error, then global route on GRT-0183 after a root net's rule was dropped (top-route-9); with the tree builder's rules off (top-route-9b) global route 0 overflow, detailed route 0 violations in 72 min, 95 min for the route stage at 7 threads
     - -25.3
     - -61.5
     - +9.5
     - 0
     - 0
     - 
     - top_route.rst
   * - ``eco-route-2``
     - 317013c
     - top
     - scratch-router ECO on a copy of top-route-8: 147 hold and 4 slew buffers, 316 nets routed, 56 min at 4 threads; sign-off slack and electrical: setup +13.9, hold +25.8 SS, capacitance 0, slew 33 pins
     - +13.9
     - 
     - +25.8
     - 
     - 
     - 
     - eco_route.rst
   * - ``top-eco-6 to -8``
     - 2abf493 to 7a6ee29
     - top
     - ECO on top-route-9: swaps alone close setup (+12.9) with slice pins 52 ps apart (eco-6); taking out the east branch buffer with a BUFx2 at slice 0 put slice 0 62 ps late (eco-7); with a BUFx12f the pins spread 26.3 ps and hold missed by 10.6 ps at SS once the clock nets were routed (eco-8)
     - +13.0
     - 
     - -10.6
     - 
     - 
     - 
     - top_route.rst
   * - ``top-eco-9``
     - 5fc0c58
     - top
     - two ECO rounds on top-route-9: east branch buffer out, a BUFx12f at each west slice pin, 239 hold buffers and 219 swaps, 500 nets through the ECO router in 24.5 min; second round 17 swaps; slice pins 239.5 to 252.7 ps at SS (13.2 ps spread), setup +12.8, hold +31.6 SS, +24.1 FF
     - +12.8
     - 0
     - +24.1
     - 
     - 
     - 
     - top_route.rst
   * - ``signoff-top-5``
     - 5fc0c58
     - top
     - whole sign-off (8 jobs, --record), 40 min: 21 pass; setup, hold, slew, load, LVS and the slices' east edges clean; fails grid (fill of the second ECO round on no supply, fixed in 236b550, signoff-top-5-grid passes), clock slew 71.0 ps at TT on one leaf, one M2.S.6 marker from the ECO router
     - +12.8
     - 0
     - +24.1
     - 
     - 1
     - 
     - top_signoff.rst
   * - ``flat-final-3``
     - 5fc0c58
     - slice, top
     - flat timing and clock: setup -66.9 ps into the slices (34 endpoints), hold -2.1 ps at FF inside slice 3; insertion 544.7 ps, slice skew 76.1 to 78.5 ps, hierarchy 101.7 ps, boundary pairs 74.2 ps
     - -66.9
     - -821.4
     - -2.1
     - 
     - 
     - 
     - flat_timing.rst
   * - ``own-slice-5``
     - 28648d5
     - slice
     - stage databases rebuilt to slice-route-5's checksums; floorplan, utilization (52.3%) and scan shift of the 4 chains pass on slice-eco-20
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``own-top-5``
     - 5fc0c58
     - slice, top
     - SLVT share 4.66% (slice) and 3.23% (top), reset simulation on the gate netlists and scan shift of all 19 chains (2,836 bits each, 4,614 s) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``ci-11``
     - 89ddaeb
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's ECO router: 10 of 10 steps in about 19 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci-12``
     - 871b3a1
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's scan shift: 10 of 10 steps in about 27 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``slice-order-1``
     - f463742 to 8adb791
     - slice
     - ordering ECO on a copy of slice-eco-18: 880 cells added, 2 swept, equivalence, frozen check and scan shift pass; SS setup -237.5 ps on the new slot flags, FF hold -2.0 ps, 651 routing violations left, routing about 4 h
     - -237.5
     - 
     - -2.0
     - 
     - 651
     - 
     - slice_order.rst
   * - ``eco-bench-11 to -15``
     - 42f2962
     - slice, top
     - OF-12 turn-taking check under random ordering traffic: all 55 messages named a line held in the intake behind a set with four open tags (eco-bench-11); fixed check fails on a reader that holds new writes back (eco-bench-12), passes make bench-local 12 of 12 (eco-bench-13), the review copy 19 of 19 with random_order seeds 1 to 6 (eco-bench-14) and random_order on the frozen RTL with no turn-taking message (eco-bench-15)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_bench.rst
   * - ``turn-signoff-top-1``
     - 42f2962
     - top
     - signoff bench and mutants with the fixed bench: bench 16 of 16, mutants 29 of 30, control 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_bench.rst
   * - ``turn-signoff-slice-1``
     - 42f2962
     - slice
     - signoff bench and mutants with the fixed bench: bench 15 of 15, mutants 29 of 30, control 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_bench.rst
   * - ``handoff-3``
     - d21fddd
     - slice, top
     - hand-off views of the base and eco slices and the base top at 6_final, SPEF at SS, TT and FF; the slice's order variant stopped at its database check during the ECO's rerun, the top's eco variant left for its rebuild
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``handoff-4``
     - 0c20853
     - slice, top
     - ``make handoff`` with every written view up to date: no session, slice/order and top/eco not handed off, top/order without a database
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``handoff-5``
     - 09024d6
     - slice
     - hand-off views of the ordering ECO's slice (order variant) at 6_final, Liberty and LEF from the hand-off's own sessions, SDC from the ECO's sign-off configuration, 429 s
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``top-eco-10``
     - cf6c43e, b8ed050
     - top
     - first ECO round on top-route-9 with a 320 ps limit on the design, a BUFx12f at every slice clock pin and the north leaf split: 1,061 slew buffers, 444 hold buffers, 3,355 nets to route; ECO router stopped after 73.5 min (about 8,000 violations, routes leaving their windows), detailed router in place stuck at 14,873 violations; stopped, top-eco-9 stays closed
     - +13.1
     - 0
     - +30.0
     - 
     - 14873
     - 
     - top_route.rst
   * - ``signoff-top-6-slew``
     - cf6c43e
     - top
     - ``--only electrical`` on top-eco-9 with the design-wide 320 ps limit: 682 slice input pins over at SS, worst u_slice0/wr_data[161] 1.163 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``top-place-10``
     - cf6c43e
     - top
     - placement again with the 320 ps limit (FLOW_VARIANT=place10): slice data inputs over 320 ps on estimated wires 0 (612 in top-route-9's placement), worst 253 ps, 33,601 cells
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - ``ci-13``
     - 09024d6
     - slice, top
     - CI from a clean clone with an empty HOME beside two routing runs: 10 of 10 steps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``slice-order-2``
     - ``849c006``
     - slice
     - ordering ECO on the closed slice of slice-eco-20: 926 cells added (41 buffers for new loads of old nets, 5 hold buffers), 2 swept, 1,794 nets routed by detailed_route to 0 violations in 151 minutes at six threads (16.1 GB); SS setup +14.8, FF hold +5.1 on a scan hop of the closed slice
     - +14.8
     - 0
     - +5.1
     - 
     - 0
     - 5003.9
     - slice_order.rst
   * - ``signoff-slice-eco-1``
     - ``849c006``
     - slice
     - sign-off of the changed slice with --record: FAIL on electrical (74 slew pins at SS, up to 428 ps against 320), 28 checks pass; frozen check from the closed slice: 926 cells added, 2 removed, 223 resized, none moved, 3,008 nets rerouted
     - +14.8
     - 0
     - +5.1
     - 
     - 0
     - 5003.9
     - slice_order.rst
   * - ``top-cts-10``
     - 5e826e9
     - top
     - tree on top-place-10 (FLOW_VARIANT=place10) with the 320 ps limit, estimated wires: slice pins 271.6 to 299.1 ps, top flops 478.1 to 534.3 ps, setup +19.9, hold +39.6; not routed
     - +19.9
     - 0
     - +39.6
     - 
     - 
     - 
     - top_route.rst
   * - ``handoff-6``
     - 5c88896
     - top
     - hand-off views of the closed top (eco variant, top-eco-9's database), with HANDOFF_OLD naming the ECO's fill database, since the ECO's settings changed after it was built
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``ci-14``
     - 4942789
     - slice, top
     - CI from a clean clone with an empty HOME on an idle machine: 10 of 10 steps in about 28 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make-signoff-1``
     - 005927c to c4d795d
     - slice, top
     - first whole make signoff on a replaced machine with an empty build folder; the top's route stopped at global routing, and the top's branch and later steps ran by hand with the same make targets (step times and commits in the record)
     - 
     - 
     - 
     - 
     - 
     - 
     - make_signoff.rst
   * - ``slice-route-6``
     - 14c511a
     - slice
     - slice-route-5's flow again at eight threads beside the top: global route 379,671 um, detailed route 14,758 after the first pass and 0 after seven in 75 min; final report setup -28.7 ps as in slice-route-5
     - -28.7
     - 
     - +11.9
     - 0
     - 0
     - 
     - make_signoff.rst
   * - ``slice-eco-21``
     - 74d6788
     - slice
     - ECO stage on slice-route-6: 358 swaps, no net rerouted, 7 min; setup +15.1, hold +5.3 at FF, as slice-eco-20
     - +15.1
     - 0
     - +5.3
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-slice-7``
     - 74d6788
     - slice
     - whole sign-off of slice-eco-21 in make signoff, 13 min at six jobs: SIGNOFF PASS pwt_slice, record 21 of 21 figures within 2%
     - +15.4
     - 0
     - +5.3
     - 
     - pass
     - 4,921.9
     - make_signoff.rst
   * - ``top-route-10``
     - b103f17
     - top
     - placement with the signal wire estimate raised 1.15 times (34,331 cells, 62 slice inputs over 200 ps estimated), tree against the slice's global-route views; global route stopped with GRT-0183 at a chain buffer under the M6 supply
     - -3.0
     - 
     - +41.5
     - 
     - 
     - 
     - make_signoff.rst
   * - ``top-route-10b``
     - 74d6788
     - top
     - tree again with the trunk buffers kept clear of the M6 supply (22 moved), global route 0 overflow (680,733 um), detailed route 0 violations in 38 min at eight threads; with the closed slice's views: setup -31.6, hold -37.4 at SS, slice pins 229.4 to 267.7 ps; 5 slice inputs over 320 ps
     - -31.6
     - -224.8
     - -37.4
     - 0
     - 0
     - 
     - make_signoff.rst
   * - ``top-eco-11``
     - e4d4dd7
     - top
     - first ECO round with a BUFx12f and 3, 2, 1, 1 BUFx2 at the slice clock pins: pins 321.0, 286.3, 287.7, 286.2 ps, flops 464.1 to 585.6 ps; stopped in its second round
     - +13.2
     - 0
     - +37.0
     - 
     - 
     - 
     - make_signoff.rst
   * - ``top-eco-12``
     - 66d8571
     - top
     - two ECO rounds with 2, 2, 1, 1 BUFx2: 755 cells added, 628 swaps, 1,131 nets through the ECO router, 30 min; setup +13.1, hold +36.6 SS, +23.7 FF, pins 285.3 to 287.6 ps
     - +13.1
     - 0
     - +23.7
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-top-7``
     - c4d795d
     - top
     - whole sign-off of top-eco-12 with --record, 25 min at 12 jobs: SIGNOFF FAIL pwt_top; routing, drc and electrical fail only on pending rows with nothing under them; clock slew 71.044 ps at TT on 9 pins of one gated leaf; every other check passes
     - 
     - 
     - 
     - 
     - pass
     - 
     - make_signoff.rst
   * - ``flat-final-4``
     - c4d795d
     - slice, top
     - flat timing and clock insertion of slice-eco-21 and top-eco-12: setup -13.6 ps into slice 0 (5 endpoints), hold +6.5 ps, shift passes; insertion 566.8 ps, skew 75.8 ps in each slice, 78.1 ps across the hierarchy
     - -13.6
     - -32.3
     - +6.5
     - 
     - 
     - 
     - make_signoff.rst
   * - ``slice-order-3``
     - 74d6788
     - slice
     - ordering ECO on slice-eco-21 with split buffers beside their drivers and new nets repaired to a fanout of 12 and 35% under the slew limit: 880 cells from the patch, 41 nets split, 33 fanout buffers, 5 hold buffers, detailed route 0 violations, 289 setup and 35 hold swaps, 98 min at six threads
     - +13.4
     - 0
     - +5.9
     - 
     - 0
     - 
     - slice_order.rst
   * - ``signoff-slice-eco-2``
     - c4d795d
     - slice
     - whole sign-off of slice-order-3 with --record, 18 min: SIGNOFF OPEN pwt_slice_eco, every check but slew, 19 pins over 320 ps at SS up to 406 ps on old nets whose drivers the stage holds
     - +14.9
     - 0
     - +5.9
     - 
     - pass
     - 5,006.7
     - slice_order.rst
   * - ``top-order-1``
     - c4d795d
     - top
     - the top's ordering ECO on top-eco-12 against slice-order-3's views and the patched constraints: no repair needed, 0 nets rerouted, 10 min
     - +13.1
     - 0
     - +28.1
     - 
     - 
     - 
     - make_signoff.rst
   * - ``ci-15``
     - c4d795d
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's ECO and the ordering ECO's route: 10 of 10 steps passed in about 21 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``top-eco-13``
     - d6181b0
     - top
     - two ECO rounds on top-route-10b with 30 ps more setup uncertainty at the slice clock pins and the gated leaf split: 756 cells added, 715 and 6 swaps, 1,133 nets through the ECO router, 35 min; setup +13.3 (with the margin), hold +37.0 SS, +28.1 FF
     - +13.3
     - 0
     - +28.1
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-top-8``
     - 64524a1
     - top
     - whole sign-off of top-eco-13 with --record, 21 min at 12 jobs: SIGNOFF PASS pwt_top, drop 1.75%
     - +10.8
     - 0
     - +28.1
     - 
     - pass
     - 5,049.5
     - make_signoff.rst
   * - ``flat-final-5``
     - 64524a1
     - slice, top
     - flat timing and clock insertion of slice-eco-21 and top-eco-13: setup -3.7 ps on one endpoint into slice 3 (the view reads +55.4 ps), hold +6.5 ps, shift passes; insertion 567.1 ps, skew 75.8 ps in each slice, 78.1 ps across the hierarchy
     - -3.7
     - -3.7
     - +6.5
     - 
     - 
     - 
     - make_signoff.rst
   * - ``own-top-6``
     - 64524a1
     - slice, top
     - own scripts on slice-eco-21 and top-eco-13: top floorplan check, reset simulation on gates, SLVT share (4.66%, 3.27%) and the top's scan shift of 19 chains (42 min; 51 min on top-eco-12) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - make_signoff.rst
   * - ``top-order-2``
     - 64524a1
     - top
     - the top's ordering ECO on top-eco-13 against slice-order-3's views and the patched constraints: 3 swaps, no net rerouted, 9 min
     - +13.3
     - 0
     - +28.1
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-top-eco-1``
     - 64524a1
     - top
     - whole sign-off of top-order-2 with --record against slice-order-3's views, 28 min at eight jobs: SIGNOFF PASS pwt_top_eco, frozen and equivalence included
     - +10.8
     - 0
     - +28.1
     - 
     - pass
     - 5,049.5
     - make_signoff.rst
   * - ``ci-16``
     - e8a97ce
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's ECO and the ordering ECO's route: 10 of 10 steps passed in about 14 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``slice-order-4``
     - 64524a1
     - slice
     - ordering ECO as slice-order-3 with 175 x1 drivers of old nets with new loads sized up to x2: detailed route 0 violations in 82 min, 113 setup and 37 hold swaps, 91 min at six threads
     - +12.9
     - 0
     - +5.9
     - 
     - 0
     - 
     - slice_order.rst
   * - ``signoff-slice-eco-3``
     - 64524a1
     - slice
     - whole sign-off of slice-order-4 with --record, 11 min: SIGNOFF FAIL pwt_slice_eco, frozen placement (98 sized cells moved) and 1 slew pin at 332 ps
     - +12.9
     - 0
     - +5.9
     - 
     - pass
     - 5,010.8
     - slice_order.rst
   * - ``top-eco-14``
     - 3464a57
     - top
     - two ECO rounds on top-route-10b with 60 ps more setup uncertainty at the slice clock pins: start setup -56.3 ps on 50 endpoints in the flow's terms, 755 cells added, 868 and 6 swaps, 1,131 nets through the ECO router, 30 min
     - +13.3
     - 0
     - +28.1
     - 
     - 
     - 
     - make_signoff.rst
   * - ``flat-final-6``
     - 3464a57
     - slice, top
     - flat timing and clock insertion of slice-eco-21 and top-eco-14: FLAT TIMING PASS, setup +13.5 ps (+28.9 into the slices), hold +6.5 ps; insertion 567.1 ps, skew 75.8 ps in each slice, 78.3 ps across the hierarchy
     - +13.5
     - 0
     - +6.5
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-top-9``
     - 3464a57
     - top
     - whole sign-off of top-eco-14 with --record, 28 min at ten jobs: SIGNOFF PASS pwt_top, drop 1.75%
     - +12.7
     - 0
     - +28.1
     - 
     - pass
     - 5,049.2
     - make_signoff.rst
   * - ``own-top-7``
     - 3464a57
     - slice, top
     - own scripts on slice-eco-21 and top-eco-14: top floorplan check, reset simulation on gates, SLVT share (4.66%, 3.72%) and the top's scan shift of 19 chains (2,836 bits each, 46 min) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - make_signoff.rst
   * - ``top-order-3``
     - 3464a57
     - top
     - the top's ordering ECO on top-eco-14 against slice-order-4's views and the patched constraints: no change, 7 min
     - +11.8
     - 0
     - +28.1
     - 
     - 
     - 
     - make_signoff.rst
   * - ``signoff-top-eco-2``
     - 3464a57
     - top
     - whole sign-off of top-order-3 with --record against slice-order-4's views: SIGNOFF PASS pwt_top_eco, frozen and equivalence included
     - +12.7
     - 0
     - +28.1
     - 
     - pass
     - 5,049.2
     - make_signoff.rst
   * - ``ci-17``
     - 9b362fe
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's scan shift and the ordering ECO's sign-off: 10 of 10 steps passed in about 12 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``make-signoff-2``
     - 8f68757
     - slice, top
     - make signoff from a clean clone in a work tree of its own; the top's detailed route was killed by the out-of-memory killer beside the slice's route and the hand-run slice-order-5 route; stopped whole after the top's route was started again by hand, no step after the routes
     - 
     - 
     - 
     - 
     - 
     - 
     - make_signoff.rst
   * - ``handoff-7``
     - 910d7fc, 8dea5db
     - slice, top
     - hand-off of the closed levels (base and eco variants of slice-eco-21 and top-eco-14): GDS equal to the flow's; the top eco SPEF read every net's resistance low until the extraction loaded the platform's via resistances (8dea5db), then its net sections equal the flow's final SPEF
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``slice-order-5``
     - 8f68757
     - slice
     - ordering ECO on slice-eco-21: 302 old x1 drivers strengthened in place (78 to x2, 224 a faster threshold voltage), 1,934 nets touched, 976 wires dropped; route 0 violations in 87.6 min; routed slew pass stepped 4 drivers
     - +11.4
     - 0
     - +5.3
     - 
     - 0
     - 
     - slice_order.rst
   * - ``signoff-slice-eco-4``
     - 8f68757
     - slice
     - whole sign-off of slice-order-5 with --record: SIGNOFF FAIL pwt_slice_eco, the frozen placement holds (the only frozen fail is the pending row with no miss left), 7 slew pins over 320 ps up to 341.8 ps
     - +11.4
     - 0
     - +5.3
     - 
     - pass
     - 
     - slice_order.rst
   * - ``slice-order-6``
     - 8f68757, df770be
     - slice
     - ordering ECO: slice-order-5's edit and first route, then 6 slew buffers beside their drivers (37 pins over 304 ps on 7 nets), 12 nets routed again (0 violations, 54.2 min), 134 setup and 39 hold swaps
     - +10.5
     - 0
     - +4.8
     - 
     - 0
     - 
     - slice_order.rst
   * - ``signoff-slice-eco-5``
     - df770be
     - slice
     - whole sign-off of slice-order-6 with --record: every check passes, SIGNOFF FAIL only on the pending slew row that had no miss left
     - +10.5
     - 0
     - +4.8
     - 
     - pass
     - 
     - slice_order.rst
   * - ``signoff-slice-eco-6``
     - df770be
     - slice
     - whole sign-off of slice-order-6 with --record after the pending rows were removed: SIGNOFF PASS pwt_slice_eco, frozen (0 cells moved, 965 added, 2 removed, 388 of another cell, 3,313 nets rerouted) and equivalence included; drop 0.67%
     - +10.5
     - 0
     - +4.8
     - 
     - pass
     - 
     - slice_order.rst
   * - ``signoff-top-eco-3``
     - df770be
     - top
     - whole sign-off of top-order-3's database against slice-order-6's views with --record: SIGNOFF PASS pwt_top_eco
     - +12.7
     - 0
     - +28.1
     - 
     - pass
     - 
     - top_signoff.rst
   * - ``top-order-4``
     - df770be
     - top
     - the top's ordering ECO on top-eco-14 against slice-order-6's views: no swap, no repair; netlist and DEF identical to top-order-3's; 6 min
     - +13.3
     - 0
     - +28.1
     - 
     - 
     - 
     - top_signoff.rst
   * - ``flat-order-1``
     - df770be
     - slice, top
     - flat timing and clock insertion of slice-order-6 and the top's order variant: FLAT TIMING PASS, setup +10.5 ps (+31.4 into the slices), hold +6.4 ps; insertion 569.8 ps, skew 78.4 ps in each slice, 80.9 ps across
     - +10.5
     - 0
     - +6.4
     - 
     - 
     - 
     - flat_timing.rst
   * - ``own-order-1``
     - df770be
     - slice, top
     - own checks on the ordering ECO'd databases: reset simulation on gates, SLVT share (slice 5.72%, top 3.72%) and the scan shift of all 19 chains pass
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - ``handoff-8``
     - df770be
     - slice, top
     - hand-off of the order variants: the slice's GDS, netlist and SPEF equal to the flow's; the top's after top-order-4
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff.rst
   * - ``signoff-top-eco-4``
     - df770be
     - top
     - whole sign-off of top-order-4 with --record against slice-order-6's views, 25 min at ten jobs: SIGNOFF PASS pwt_top_eco, frozen and equivalence included; drop 1.75%
     - +12.7
     - 0
     - +28.1
     - 
     - pass
     - 
     - top_signoff.rst
   * - ``ci-18``
     - df770be
     - slice, top
     - CI from a clean clone with an empty HOME beside the top's ordering sign-off: 10 of 10 steps passed in about 16 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci-19``
     - ca998ac
     - slice, top
     - CI from a clean clone with an empty HOME on an idle machine: 10 of 10 steps passed in 763 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
