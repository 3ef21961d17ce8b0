# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz).

![Routed top (top-route-9): four slices in one row between the strips](runs/top_route.png)

**Status: the slice is signed off, the top is not.** The ECO'd slice of
`slice-route-5` with its rails joined to the grid (`slice-eco-20`, commit
`28648d5`) gave `SIGNOFF PASS pwt_slice` in its whole run (`signoff-slice-6`):
setup +15.4 ps, hold +5.3 ps, static drop 0.67% on VDD and 0.65% on VSS,
drc, lvs and every other check. The closed top is `top-eco-9` (commit
`5fc0c58`): `top-route-9` against a slice abstract that covers the whole
outline, taken through two ECO rounds whose changed nets the project's ECO
router routes alone. Its whole run (`signoff-top-5`) passed setup (+12.8 ps),
hold (+24.1 ps), load, lvs, ir and the slices' edges. It misses on the clock
slew of one leaf net at TT (71.0 ps against 60) and on one M2 corner spacing
marker that the ECO router left, and its grid failure is fixed in the flow
(`signoff-top-5-grid`).

Flat timing of the closed levels (`flat-final-3`) missed setup into the
slices by 66.9 ps. The cause is the top's nets into the slices: the slice
views give their inputs no transition limit, so neither the top's repair nor
sign-off saw that 682 slice input pins reach up to 1.163 ns of slew at SS.
The top's constraints now limit the whole design to 320 ps, and under that
limit the closed top fails on those pins (`signoff-top-6-slew`). Repairing
them on the routed top takes 1,061 buffers and 3,355 rerouted nets, which
neither the ECO router nor the detailed router in place could route
(`top-eco-10`, stopped). Placed again with the limit, the top holds every
slice data input within it on estimated wires (`top-place-10`), but it has
not been routed. The east slices' clock pins read 163 to 168 ps of slew,
which makes the hierarchy's skew 101.7 ps against 100 and hold inside slice
3 miss by 2.1 ps flat; the ECO settings now buffer every slice clock pin.
The committed flow carries the limit and the new ECO settings, so a
rebuild will differ from `top-eco-9`, whose figures stand for the closed top.
`make signoff` has not been run whole. The late ordering change is
specified, reviewed and verified as patches on the RTL, bench and models
(`runs/eco_bench.rst`), and its physical ECO stage (`make slice-order`) is
in `runs/slice_order.rst`.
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
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice +15.4 ps after the ECO stage's swaps; top +12.8 ps | `signoff-slice-6`, `signoff-top-5` |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | slice +5.3 ps; top +24.1 ps | `signoff-slice-6`, `signoff-top-5` |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at every corner at each level | `signoff-slice-6`, `signoff-top-5` |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels | `signoff-slice-6`, `signoff-top-5` |
| Clock insertion, corner pin to every flop and macro | 595 ps | 544.7 ps, measured flat | `flat-final-3` |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 76.1 to 78.5 ps in each slice's place; 101.7 ps across the hierarchy (the west slices start 21 ps before the east ones, whose clock pins read 163 to 168 ps of slew), 74.2 ps between register pairs across the boundary; all measured flat | `flat-final-3` |
| Clock slew | 60 ps at TT | 71.0 ps on the 5 far flops of one 133 um leaf net of the top's tree, every other clock pin within | `signoff-top-5` |
| Slew and load | 320 ps | slice: pass; top: every cell pin within, but 682 slice input pins over the limit at SS, worst 1.163 ns, once the top's constraints set it on the whole design; placed again with the limit, 0 slice data inputs over it on estimated wires | `signoff-slice-6`, `signoff-top-6-slew`, `top-place-10` |
| Flat timing across both levels | 0 ps | setup -66.9 ps at SS on 34 endpoints into the slices, on nets with up to 852 ps of slew at the slice pins; hold -2.1 ps at FF inside slice 3 (the slice alone reads +5.3 ps) | `flat-final-3` |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles | `function-2`, `signoff-slice-6` |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 (one stream), 2.000 (two streams 4 KB apart), 2.000 (four aligned streams) | `function-2`, `signoff-slice-6` |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice | `function-2`, `signoff-top-5` |
| SLVT share of cells | 32% | slice 4.66%, top 3.23% on the ECO'd netlists | `own-top-5` |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um | `top-check-floorplan` on `top-place-2` |
| Slice outline (frozen) | 83.16 um x 187.65 um | 15,605 um2; sign-off `goals` pass | `signoff-slice-6` |
| Slice start utilization | 54% | 52.3% at the start | `own-slice-5` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice on M2 to M6, supply pins on M6, sign-off `routing` passes; top on M2 to M7 with the M8 and M9 mesh, 0 router violations, one M2 corner spacing fault from the ECO router | `slice-route-5`, `signoff-slice-6`, `top-route-9`, `signoff-top-5` |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.67% on VDD and 0.65% on VSS (1.64% on VSS before the rail patch); top passes its 2% | `signoff-slice-6`, `signoff-slice-4`, `signoff-top-5` |
| DRC and LVS | no class of error beyond a stock block's | slice: pass; top: lvs passes, one M2.S.6 marker at (140.93, 42.06) from the ECO router | `signoff-slice-6`, `signoff-top-5` |
| Scan | full scan, every chain shifts | all 19 chains shift through the ECO'd netlists of both levels (2,836 bits each), the slice's four alone as well (1,675 bits each) | `own-top-5`, `own-slice-5` |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice and 18,653 at the top at synthesis. 64 tags a slice would come nearer the estimate, but at 64 the round trip scales to 499 cycles and leaves the block 12 cycles of its own tag occupancy against the measured need, so 128 tags stand (`runs/first_synthesis.rst`) | `signoff-slice-6`, `signoff-top-5` |
| Late ECO (ordering flag) | signs off at every level | specified, reviewed (twelve cases, no design fault; the bench's turn-taking check was stricter than the interface and is fixed, `eco-bench-11` to `eco-bench-15`), patched bench 12 of 12, model passes and fails without the count restart, mutants 29 of 30 at each level. The slice's physical ECO stage (`make slice-order`) on the closed slice: 926 cells added, 2 removed, 223 resized, 3,008 nets rerouted, routed clean in 151 minutes, setup +14.8 ps, hold +5.1 ps; its sign-off passes every check but slew (74 pins up to 428 ps), so `SIGNOFF FAIL pwt_slice_eco`. The top has not taken the new views | `eco-bench-6`, `eco-bench-7`, `eco-model-1`, `eco-model-2`, `slice-order-2`, `signoff-slice-eco-1` |
| `make signoff` wall time | about 4 hours, 5 with the late ECO | not yet run whole; slice detailed routing 2 h 27 min at eight threads beside the top's routing, the top's route stage 95 min at seven, the slice's ECO stage about 3 minutes, the top's two ECO rounds about 60 minutes, the ordering ECO's slice stage about 165 minutes (151 of them routing) and its sign-off 25 | `slice-route-5`, `top-route-9`, `slice-eco-20`, `top-eco-9`, `slice-order-2` |

The runs behind these figures, and the commit each ran at (flow and
configuration as committed there; `runs/index.rst` has every run):

| Run | Commit | Run | Commit |
|---|---|---|---|
| `slice-route-5` | `954e4bc` | `top-route-9` | `9a6690c` to `797efd5` |
| `slice-eco-20`, `signoff-slice-6`, `own-slice-5` | `28648d5` | `top-eco-9`, `signoff-top-5`, `flat-final-3`, `own-top-5` | `5fc0c58` |
| `signoff-slice-4` | `2ac89a4` | `signoff-top-5-grid` | `236b550` |
| `top-eco-10` | `cf6c43e`, `b8ed050` | `signoff-top-6-slew`, `top-place-10` | `cf6c43e` |
| `eco-bench-11` to `eco-bench-15` | see the index | `ci-13`, `ci-14` | `09024d6`, `4942789` |
| `slice-order-2`, `signoff-slice-eco-1` | `849c006` | `top-cts-10` | `5e826e9` |
| `handoff-3` to `handoff-6` | see the index | | |
| `own-top-4` | `fe0412b` | `ci-11`, `ci-12` | `89ddaeb`, `871b3a1` |
| `eco-bench-6`, `eco-signoff-slice-2`, `eco-signoff-top-2` | `b42b134` | `eco-bench-7` (review) | `7df193a` |
| `function-2`, `top-place-2`, `first_synthesis` | see the index | `eco-route-2` | `317013c` |

## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage, mutants,
gate simulation, and the slice: `SIGNOFF PASS` on the ECO'd slice
(`signoff-slice-6`), with its floorplan, utilization and scan shift scripts
passing on it (`own-slice-5`). At the top, setup, hold, load, lvs, ir and
the slice abstract's match pass in sign-off (`signoff-top-5`), and the SLVT
share, the reset simulation on gates and the scan shift of all 19 chains
pass on both ECO'd levels (`own-top-5`). The late ordering change is
specified, reviewed and verified on the RTL as patches in `eco/`, and its
slice stage routes clean and meets timing (`slice-order-2`). `make handoff`
writes every view of the closed slice and top and of the ordering ECO's
slice (`handoff-3` to `handoff-6`).

Open, each in `signoff/pending`: at the top, 682 slice input pins over the
320 ps slew limit, which also cause flat timing's setup miss and need the
top placed and routed again with the limit (`top-place-10` and `top-cts-10`
show the placement and tree); one leaf net's clock slew at TT and the east
slices' clock pin slew, whose fixes are in the ECO settings but unrouted;
one M2 corner spacing marker from the ECO router; hold inside a slice in
flat timing and 1.7 ps of clock skew across the hierarchy; the ordering
ECO's slice slew (74 pins) and the top's ECO on its views, with
`pwt_top_eco`'s sign-off; a `make signoff` run from a clean checkout and its
wall time; and the release, which is not declared.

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
routability-driven and takes 867 s of it. At `d96f1f4` it passed 10 of 10 in about 25 minutes beside the top's routing (`ci-9`), at `6d1d3f8` in about 31 minutes beside a scan simulation (`ci-10`), at `89ddaeb` in about 19 minutes beside the top's ECO router (`ci-11`), at `871b3a1` in about 27 minutes beside the top's scan shift (`ci-12`), at `09024d6` beside two routing runs (`ci-13`), and at `4942789` in about 28 minutes on an idle machine (`ci-14`).

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS and through their ECO stages, the ordering ECO's slice stage, the whole `signoff` runs of `pwt_slice`, `pwt_top` and `pwt_slice_eco`, and the project's own scripts, with each step's wall time in `build/signoff-all/times.csv`. The slice routes beside the top's synthesis, placement, tree and routing, at eight and six threads. It runs outside CI and takes hours. It has never completed: one start at `cdf7240` was stopped by hand, and the side-by-side form has not yet run whole. |
| `make slice-eco`, `make top-eco` | The ECO stage of each level on its routed database, as the `eco` flow variant; their results are the closed databases that sign-off reads |
| `make model` | Runs both Murphi models and their broken variants |
| `make bench-local` | Builds the bench with Verilator and runs every test |
| `make slice-place`, `make slice-abstract` | Slice flow through placement, and the views for the top |
| `make slice-cts`, `make slice-route`, `make slice-gds` | Slice clock tree, routing, and the GDS with the views of each corner |
| `make top-place`, `make top-replace`, `make top-cts`, `make top-route`, `make top-gds` | Top flow through placement, placement again against the routed slice's views, clock trunk and trees, routing, GDS |
| `make handoff` | The hand-off views of both levels in every flow variant whose database exists: base, eco (the closed blocks) and order (the ordering ECO). Each has GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and each mode's SDC, in `build/handoff/<level>/<variant>/` (Larawag-PWT integration guide, section Hand-off views) |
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
(runs `own-final-1` and `flat-final-1`). On the ECO'd slice of
`slice-eco-20` the floorplan check, the utilization check and the slice's
scan shift passed (`own-slice-5`). On both ECO'd levels the SLVT share, the
reset simulation on gates and the scan shift of all 19 chains passed, and
flat timing and the clock measurement failed as listed above (`own-top-5`,
`flat-final-3`).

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
