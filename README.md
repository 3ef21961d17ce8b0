# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz).

![Routed top: four slices in one row between the strips](runs/top_route.png)

**Status: not signed off.** Both levels were rebuilt from synthesis on the
present flow (commits `a6f7da6` to `6da0da1`); the figures below come from
those runs unless a row names an older one. The slice routed with no
violation in 2 h 04 min at eight threads (`slice-route-4`) and its whole
`signoff run` (`signoff-slice-3`) passed 25 checks: the slew, address-path
setup and input hold misses of the first pass are gone, and it still misses
setup by 33.9 ps on 19 inputs, hold by 0.3 ps at one memory input, and the
static drop (1.27% and 1.77% against 1%). The slice's ECO stage takes those
on the routed database; in its own view it met setup (+12.8 ps) by
threshold-voltage swaps alone and hold (+10.0 ps), and it moves the memory
clock buffers that set the worst drop onto the grid, but no ECO'd slice has
finished routing: its incremental route restarts from thousands of faults
(`slice-eco-4`, stopped at 1,812 after two passes). The top routed with no violation in 1 h 32 min at six threads
(`top-route-6`), against views of the slice written over its global route.
Routed, its trunk to the slice pins came out 64 ps faster than estimated, so
its whole run (`signoff-top-3`, against the routed base slice) misses hold by
58.4 ps at SS from the slices into the top and setup by 29.2 ps the other
way, and LVS finds 25 shorts: the rebuilt top kept the placed slice's
abstract as its LEF, which covers less than the routed slice's wires, so
the top must be placed and routed again against the routed slice. Its static
drop meets the 2% limit. The top's ECO stage, which puts four delay buffers in front of each
slice clock pin, turned both around in its repair view (`top-eco-3`: no
setup miss, hold +30.1 ps at SS), and has not been routed. `make signoff`
now builds the two levels side by side, with both ECO stages, and has not
been run from a clean checkout. The late ordering change is specified,
reviewed and verified as patches on the RTL, bench and models
(`runs/eco_bench.rst`), and not yet taken into either database.
The RTL was frozen at commit `11f17a2`. One change followed, for a failing
test: the specification's start-up order loaded the reset value of
`TX_CREDITS`, and the configuration crossing was fixed at `34de890`
(`runs/rtl_freeze.rst`).
Every miss stands in `signoff/pending` with its figure. Figures below come
from the runs named in the table, recorded in `runs/`; the commit of each run
is in `runs/index.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice -33.9 ps setup slack on 19 inputs (hold buffers on long input wires), +12.8 ps in the ECO stage's own view; top -29.2 ps on 34 paths from top registers into the slices, met in the top ECO's repair view | `signoff-slice-3`, `slice-eco-2`, `signoff-top-3`, `top-eco-3` |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | slice -0.3 ps at FF (one memory input), +10.0 ps in the ECO stage's view; top -58.4 ps at SS and -0.1 ps at FF from the slices into the top's capture registers, +30.1 ps at SS in the top ECO's repair view | `signoff-slice-3`, `slice-eco-2`, `signoff-top-3`, `top-eco-3` |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at every corner at each level; shift repeats the functional mode's misses | `signoff-slice-3`, `signoff-top-3` |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels | `signoff-slice-3`, `signoff-top-3` |
| Clock insertion, corner pin to every flop and macro | 595 ps | 553.4 ps at SS in the top's final report (trunk 232.2 to 234.5 ps to the slice pins, slice tree 175.2 to 264.6 ps from its view); flat measurement not yet run on the rebuilt databases (513.3 ps in `flat-final-1`) | `top-gds-6` |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | slice 79.2 ps at SS (flops and memories), 57.6 ps at FF; across the hierarchy 146.0 ps at SS in the top's final report, before the top ECO's clock delay | `slice-route-4`, `top-gds-6` |
| Flat timing across both levels | 0 ps | not run on the rebuilt databases; last figures -52.4 ps and -8.1 ps setup at two scan outputs and -5.5 ps hold at `tx_data[165]` | `flat-final-1` |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles | `function-2`, `signoff-slice-3` |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 (one stream), 2.000 (two streams 4 KB apart), 2.000 (four aligned streams) | `function-2`, `signoff-slice-3` |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice | `function-2` |
| SLVT share of cells | 32% | slice 3.85%, top 2.61% on the first final netlists; not yet measured on the rebuilt ones | `own-final-1` |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um | `top-check-floorplan` on `top-place-2` |
| Slice outline (frozen) | 83.16 um x 187.65 um | 15,605 um2; sign-off `goals` pass | `signoff-slice-3` |
| Slice start utilization | 54% | 52.3% at the start, +3.7 points routed | `own-slice-3` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice routed on M2 to M6, supply pins on M6; top on M2 to M7 with the M8 and M9 mesh; 0 router violations at both levels, signoff `routing` passes at the slice | `slice-route-4`, `top-route-6`, `signoff-slice-3` |
| Static IR drop | 3% (1% slice, 2% top) | slice 1.27% (VDD) and 1.77% (VSS) at the memory clock buffers with 42.5 mW on the workload (1.91% and 1.83% before the memories got their own straps); top 1.29% and 1.74%, within its 2% | `signoff-slice-3`, `signoff-slice-2`, `signoff-top-3` |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass; top: LVS finds 25 shorts, because the rebuilt top kept the placed slice's abstract, which covers less than the routed slice's wires; its DRC did not report before the stop (M6.W.3 failed on the first routing, and the trunk rule has changed since) | `signoff-slice-3`, `signoff-top-3`, `signoff-top-1` |
| Scan | full scan, every chain shifts | the slice's four chains shift on the rebuilt slice (1,675 bits each); all 19 chains shifted on the first final netlists | `own-slice-3`, `own-final-1` |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice and 18,653 at the top at synthesis. 64 tags a slice would come nearer the estimate, but at 64 the round trip scales to 499 cycles and leaves the block 12 cycles of its own tag occupancy against the measured need, so 128 tags stand (`runs/first_synthesis.rst`) | `signoff-slice-3`, `top-place-2` |
| Late ECO (ordering flag) | signs off at every level | specified, reviewed (eleven cases, no fault), patched bench 12 of 12, model passes and fails without the count restart, mutants 29 of 30 at each level; about 437 cells and 5 flops a slice by synthesis, more than the spare cells; not yet in a database | `eco-bench-6`, `eco-bench-7`, `eco-model-1`, `eco-model-2`, `eco-signoff-slice-2`, `eco-signoff-top-2`, `eco-size-1` |
| `make signoff` wall time | about 4 hours | not yet run whole; slice detailed routing 2 h 04 min at eight threads, top 1 h 32 min at six, side by side | `slice-route-4`, `top-route-6` |

The runs behind these figures, and the commit each ran at (flow and
configuration as committed there; `runs/index.rst` has every run):

| Run | Commit | Run | Commit |
|---|---|---|---|
| `slice-route-4` | `862f917` | `top-route-6` | `1d99dfc` |
| `signoff-slice-3` | `1d99dfc` | `top-gds-6` | `ad7aca2` |
| `own-slice-3` | `1d99dfc` | `signoff-top-3` | `ad7aca2` |
| `slice-eco-2` | `d488e1a` | `top-eco-3` | `67c1700` |
| `slice-eco-4` | `ad7aca2` | `ci-8` | `c775d86` |
| `eco-bench-6`, `eco-signoff-slice-2`, `eco-signoff-top-2` | `b42b134` | `eco-bench-7` (review) | `7df193a` |
| `signoff-slice-2`, `own-final-1`, `flat-final-1` | `b658bea` and earlier, see the index | `function-2`, `top-place-2`, `ir-exp-5`, `signoff-top-1` | see the index |

## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage, mutants,
gate simulation, and at the slice every sign-off check but slack and ir on
the rebuilt slice (`signoff-slice-3`), with its floorplan, utilization and
scan shift scripts passing on it (`own-slice-3`). The slice's slew limit,
address-path setup and input hold, and the top's snoop-path setup, are met
at their cause in the flow. Both levels route with no violation. The late
ordering change is specified, reviewed and verified on the RTL as patches in
`eco/`.

Open: the top's 25 LVS shorts (a new top placement and routing against the
routed slice), the slice's input setup, one memory-input hold and its IR drop, which
the slice's ECO stage takes on but which no finished ECO run has yet shown;
the top's clock balance at the slice pins (hold and setup across the slice
boundary, and the cross-hierarchy skew), which the top's ECO stage fixes in
its repair view but has not routed; the top's clock slew at two pins at TT
and two signal slew pins; the top's drc and record verdicts on the
rebuild; flat timing, flat clock measurement, scan shift of all 19 chains,
the reset simulation on gates and the SLVT share on the rebuilt databases;
the routing time (slice detailed routing 2 h 04 min against about one hour);
a `make signoff` run from a clean checkout; the late change taken into both
databases, and the hand-off and release. Each sign-off miss is listed in
`signoff/pending`.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with
slang, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also
needs Debian's `rumur` package. Only `SIGNOFF PASS` from `signoff run` counts
as signed off.

## Test command

```
make ci
```

It runs `signoff lock`, then three groups side by side:
`signoff run --only lock,design,bench,mutants,coverage` for each level, and
the floorplan check on a bad input followed by the slice flow through
placement with its floorplan and scan check, `signoff run --early`, signoff's
macro and supply-grid checks on the placed slice, and the top's synthesis with
`signoff run --early` on its netlist. It prints one line per step and ends with
a count of passed and failed steps. From a clean clone with an empty HOME it
took about 10 minutes on 15 cores (run `ci-5`, commit `675c0ed`), most of it
the slice placement, and about 29 minutes at commit `53a3005` while other
runs held most of the machine (`ci-7`). At commit `c775d86`, on an idle
machine, it took about 20 minutes (`ci-8`): the slice's placement now runs
routability-driven and takes 867 s of it.

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS and through their ECO stages, both whole `signoff` runs and the project's own scripts, with each step's wall time in `build/signoff-all/times.csv`. The slice routes beside the top's synthesis, placement, tree and routing, at eight and six threads. It runs outside CI and takes hours. It has never completed: one start at `cdf7240` was stopped by hand, and the side-by-side form has not yet run whole. |
| `make slice-eco`, `make top-eco` | The ECO stage of each level on its routed database, as the `eco` flow variant; their results are the closed databases that sign-off reads |
| `make model` | Runs both Murphi models and their broken variants |
| `make bench-local` | Builds the bench with Verilator and runs every test |
| `make slice-place`, `make slice-abstract` | Slice flow through placement, and the views for the top |
| `make slice-cts`, `make slice-route`, `make slice-gds` | Slice clock tree, routing, and the GDS with the views of each corner |
| `make top-place`, `make top-replace`, `make top-cts`, `make top-route`, `make top-gds` | Top flow through placement, placement again against the routed slice's views, clock trunk and trees, routing, GDS |
| `make handoff` | The hand-off views of both levels, in the base flow variant and in the eco one where it is built: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC, in `build/handoff/<level>/<variant>/` (Larawag-PWT integration guide, section Hand-off views) |
| `make reset-xcheck` | Four-state reset simulation of the RTL, or of gate netlists with `RESET_XCHECK_SWAP` |
| `make scan-shift-slice`, `make scan-shift-top` | Scan shift simulation of the slice, and of the top through its slices |
| `make flat-timing`, `make clock-insertion` | Both levels flat with extracted parasitics: setup at SS and hold at FF across the slice boundaries, and the clock insertion and skew from the corner pin |
| `make slice-check-floorplan`, `make top-check-floorplan`, `make slice-utilization` | Floorplan, channel, outline and scan rules, and the slice's utilization against its 54% start |
| `make vt-share` | SLVT share of the netlists |
| `make *-selftest` | Each own check run on a bad input, which must fail |

The project's own scripts ran at commit `1cec831` (reset simulation of the RTL,
the floorplan checks at both levels, the slice utilization, and every
self-test). At commit `b658bea` they ran on both levels' final netlists
(`top-route-1`, `slice-route-2`): scan shift of all 19 chains, the reset
simulation on gates, the SLVT share, flat timing and the clock measurement
(runs `own-final-1` and `flat-final-1`). On the rebuilt slice of
`slice-route-4` the floorplan check, the utilization check and the slice's
scan shift passed (`own-slice-3`); the rest have not run on the rebuilt
databases.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top, the slice and their units |
| `models/` | Behavioural models of the SRAM macros |
| `tb/` | Bench, host, fabric, snooper and ring models, reference model |
| `protocol/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface, for each level |
| `flow/` | Flow settings, hooks and floorplan generators |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `doc/` | Specification, interface, review table and protocol models |
| `runs/` | Run table, run records and layout pictures |
