# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz).

![Placed top: four slices in one row between the strips](runs/top_place.png)

**Status: not signed off.** The slice is routed and has its GDS and a whole
`signoff run` in both modes (run `signoff-slice-2`): it misses setup by
22.9 ps and hold by 6.1 ps, ten pins break the slew limit, and its static
drop is 1.91% against 1%. The top's first routing (`top-route-1`) has its GDS
and a whole `signoff run` in both modes (`signoff-top-1`): 23 checks passed,
and it missed setup, hold, slew, IR drop and one DRC rule. Its third routing
(`top-route-3`, commit `34de890`, with the fixes for those misses and the RTL
start-up fix) routed with no violations, and its whole run (`signoff-top-2`)
was cut off when the machine was shut down: the checks that reported before
the stop passed, except setup (-7.0 ps at two snoop registers, down from
-58.0 ps) and slew (six pins up to 0.364 ns, down from 117); drc, ir, lvs and
the rest did not report. The machine was then replaced, and every database
with it; the committed flow rebuilds them in about seven hours.
Flat timing on the first routing's final netlists meets every clock target
(insertion 513.3 ps, skew 79.2 ps across the hierarchy) and fails on one scan
output and one output hold (run `flat-final-1`); it has not run on
`top-route-3`.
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
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice -22.9 ps setup slack (41 endpoints, address compare into the tag state); top -7.0 ps at two snoop answer registers (-14.5 ps and -58.0 ps on `scan_out[17]` on the first routing); flat -52.4 ps on that output, first routing | `signoff-slice-2`, `signoff-top-2`, `signoff-top-1`, `flat-final-1` |
| Hold at FF, 8 ps uncertainty | 0 ps | slice -6.1 ps (one input port register); top +2.6 ps at FF, no hold miss (-11.4 ps at SS on the first routing); flat -5.5 ps at the output `tx_data[165]`, first routing | `signoff-slice-2`, `signoff-top-2`, `signoff-top-1`, `flat-final-1` |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at both corners at each level; shift repeats the functional mode's hold misses | `signoff-slice-2`, `signoff-top-1` |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels | `signoff-slice-2`, `signoff-top-1` |
| Clock insertion, corner pin to every flop and macro | 595 ps | 513.3 ps (trunk 227 to 238 ps to the slice pins, slice tree 272 to 274 ps), both levels flat with extracted parasitics | `flat-final-1` |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 64.8 ps inside each slice, 79.2 ps across the hierarchy, 73.8 ps between register pairs across the boundary | `flat-final-1` |
| Flat timing across both levels | 0 ps | setup -52.4 ps (`scan_out[17]`) and one boundary miss (`scan_out[7]`, -8.1 ps); hold -5.5 ps at FF (`tx_data[165]`); every other boundary path meets | `flat-final-1` |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles | `function-2`, `signoff-slice-2` |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 (one stream), 2.000 (two streams 4 KB apart), 2.000 (four aligned streams) | `function-2`, `signoff-slice-2` |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice | `function-2` |
| SLVT share of cells | 32% | slice 3.85%, top 2.61%, final netlists | `own-final-1` |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um | `top-check-floorplan` on `top-place-2` |
| Slice start utilization | 54% | 52.3% at the start of `slice-route-2`, 55.5% routed | `slice-utilization` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice routed on M2 to M6, supply pins on M6; top routed on M2 to M7 with the M8 and M9 mesh, 0 router violations (both top routings); signoff routing passes on the first | `slice-route-2`, `top-route-1`, `top-route-3` |
| Static IR drop | 3% (1% slice, 2% top) | slice 1.91% (VDD) and 1.83% (VSS) with 42.1 mW on the workload; top 10.09% and 13.86% at the register files, 1.29% and 1.74% with the reworked grid on the same cells; not seen on `top-route-3` | `signoff-slice-2`, `signoff-top-1`, `ir-exp-5` |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass; top: LVS passes, DRC fails one rule (M6.W.3, 72 markers on the clock trunk) on the first routing; not seen on `top-route-3`, which has the spacing-only trunk rule | `signoff-slice-2`, `signoff-top-1` |
| Scan | full scan, every chain shifts | all 19 chains (16 in the slices, 3 in the top) shift through the routed top and slices | `own-final-1` |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice at synthesis (31,733 routed), 18,801 at the top | `signoff-slice-2`, `top-place-2` |
| Late ECO (ordering flag) | signs off at every level | not started; the flag is carried as a reserved bit driven 0 | open |

## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage (top 99.7% of
lines and 98.0% of branches, slice 100%, in CI), mutants, gate simulation, the
slice routed clean with its GDS, and at the slice the sign-off checks of
equivalence, crossings, structure, placement, grid, macros, routing, DRC, LVS,
clocks and constraints. The project's own scripts exist and have run:
scan shift at both levels, the four-state reset simulation, the SLVT share,
the slice utilization and the floorplan checks at both levels, each with its
bad input.

Open: the slice's setup, hold and slew misses (an ECO stage on the routed
slice exists but its one run, `slice-eco-1`, was stopped with the router far
from converged) and its IR drop; the top's setup and slew misses on
`top-route-3`, and its drc, ir and record checks, which the cut-off run did
not reach; flat timing, clock insertion, scan shift, reset and SLVT on
`top-route-3`; a `make signoff` run from a clean checkout that completes; and
the late ECO. The databases of `slice-route-2` and `top-route-3` were lost
with the machine and must be rebuilt before any of this. Each sign-off miss
is listed in `signoff/pending`.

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
the slice placement.

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS, both whole `signoff` runs and the project's own scripts; it runs outside CI, stops at a failed build step, and takes hours (the slice's detailed routing alone took 3 h 15 min in `slice-route-2`). It was started once from a clean checkout at `cdf7240`. Its slice build was stopped by hand after 51 minutes, in detailed routing, to give the machine to the top's runs, and the script then went on to build the top against stand-in views until it too was stopped; that is why it now stops at a failed build step. It has not completed. |
| `make model` | Runs both Murphi models and their broken variants |
| `make bench-local` | Builds the bench with Verilator and runs every test |
| `make slice-place`, `make slice-abstract` | Slice flow through placement, and the views for the top |
| `make slice-cts`, `make slice-route`, `make slice-gds` | Slice clock tree, routing, and the GDS with the views of each corner |
| `make top-place`, `make top-replace`, `make top-cts`, `make top-route`, `make top-gds` | Top flow through placement, placement again against the routed slice's views, clock trunk and trees, routing, GDS |
| `make handoff` | The hand-off views of both levels, from the closed flow and from the ECO'd flow where it is built: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC, in `build/handoff/<level>/<variant>/` (Larawag-PWT integration guide, section Hand-off views) |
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
(runs `own-final-1` and `flat-final-1`).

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
