# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz).

![Routed top (top-eco-13; top-eco-14 differs only in ECO buffers and swaps): four slices in one row between the strips](runs/top_route.png)

**Status: the slice and the top are signed off, and flat timing and the
clock measurement pass on them; the late ordering change is not signed off
at the slice.** The first whole
`make signoff` run on a replaced machine (`make-signoff-1`, commits
`005927c` to `3464a57`, `runs/make_signoff.rst`) rebuilt both levels from an
empty build folder. The slice reproduced its closed database: `SIGNOFF PASS
pwt_slice` (`signoff-slice-7`), setup +15.4 ps, hold +5.3 ps, static drop
0.67%, its record within 2% of `runs/signoff.csv`. The top, placed with the
320 ps slew limit on estimates calibrated to routed wire, routed clean, and
taken through two ECO rounds that buffer every slice clock pin and split
one gated clock leaf (`top-eco-14`, commit `3464a57`), gives `SIGNOFF PASS
pwt_top` (`signoff-top-9`): setup +12.7 ps, hold +28.1 ps, drop 1.75%,
every slice input within 320 ps, clock slew within 60 ps at TT, drc and
lvs. Flat timing across both levels passes (setup +13.5 ps, hold +6.5 ps),
and so do clock insertion and skew measured flat: 567.1 ps, 75.8 ps inside
each slice, 78.3 ps across the hierarchy (`flat-final-6`).

Open, each in `signoff/pending` but the first, which is a listed weakness:
- A weakness, not a failing check: the slice's views give each input scalar
  setup and hold constraints, written with no input transition, so they
  ignore the slew at the pin, and the top's sign-off, which times through the
  views, is optimistic on paths into the slices. Flat timing missed by 3.7 ps
  on a path that the view read 59.1 ps better (`flat-final-5`); the flow now
  repairs those paths with 60 ps more setup uncertainty at the slice clock
  pins, and flat timing passes (`flat-final-6`). Views written at a stated
  input transition, with that transition as each input's limit, are the
  cause-level fix and are not made.
- The ordering ECO's slice is not signed off after three runs: `slice-order-3`
  gives `SIGNOFF OPEN pwt_slice_eco` on 19 slew pins up to 406 ps on old nets
  whose x1 drivers the stage held (`signoff-slice-eco-2`); `slice-order-4`
  sizes those drivers up and leaves one slew pin (332 ps), but 98 sized cells
  moved, which the frozen placement forbids (`signoff-slice-eco-3`).
- `make signoff` ran whole only with the top's branch and the later steps run
  by hand after a stop at the top's global route; the script's new order is
  committed but has not run in one piece, and release 1.0 is not declared.

The RTL was frozen at commit `11f17a2`. One change followed, for a failing
test: the specification's start-up order loaded the reset value of
`TX_CREDITS`, and the configuration crossing was fixed at `34de890`
(`runs/rtl_freeze.rst`). Figures below come from the runs named in the
table, recorded in `runs/`; the commit of each run is in `runs/index.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice +15.4 ps; top +12.7 ps | `signoff-slice-7`, `signoff-top-9` |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | slice +5.3 ps; top +28.1 ps | `signoff-slice-7`, `signoff-top-9` |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at every corner at each level | `signoff-slice-7`, `signoff-top-9` |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels | `signoff-slice-7`, `signoff-top-9` |
| Clock insertion, corner pin to every flop and macro | 595 ps | 567.1 ps, measured flat | `flat-final-6` |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 75.8 ps in each slice's place, 78.3 ps across the hierarchy, 68.6 ps between register pairs across the boundary; slice clock pins about 2 ps apart; all measured flat | `flat-final-6` |
| Clock slew | 60 ps at TT | every clock pin within at both levels | `signoff-slice-7`, `signoff-top-9` |
| Slew and load | 320 ps | every pin within at both levels, the slice inputs at the top included | `signoff-slice-7`, `signoff-top-9` |
| Flat timing across both levels | 0 ps | setup +13.5 ps at SS (+28.9 ps into the slices), hold +6.5 ps at FF, shift passes; with the flow's 30 ps margin at the slice pins it missed by 3.7 ps (`flat-final-5`) | `flat-final-6` |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles | `function-2`, `signoff-slice-7` |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 (one stream), 2.000 (two streams 4 KB apart), 2.000 (four aligned streams) | `function-2`, `signoff-slice-7` |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice | `function-2`, `signoff-top-9` |
| SLVT share of cells | 32% | slice 4.66%, top 3.72% on the closed netlists | `own-top-7` |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um; the floorplan check passes on the closed top | `own-top-7` |
| Slice outline (frozen) | 83.16 um x 187.65 um | 15,605 um2; sign-off `goals` pass | `signoff-slice-7` |
| Slice start utilization | 54% | 52.3% at the start | `make-signoff-1` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice on M2 to M6, supply pins on M6; top on M2 to M7 with the M8 and M9 mesh; 0 router violations at both levels, sign-off `routing` passes | `slice-route-6`, `top-route-10b`, `signoff-slice-7`, `signoff-top-9` |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.67%; top 1.75% | `signoff-slice-7`, `signoff-top-9` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | `signoff-slice-7`, `signoff-top-9` |
| Scan | full scan, every chain shifts | the slice's four chains shift through the closed slice; all 19 chains shift through the closed slice and `top-eco-14` (2,836 bits each, 46 min), as through `top-eco-13` and `top-eco-12` | `make-signoff-1`, `own-top-7` |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice and 18,653 at the top at synthesis. 64 tags a slice would come nearer the estimate, but at 64 the round trip scales to 499 cycles and leaves the block 12 cycles of its own tag occupancy against the measured need, so 128 tags stand (`runs/first_synthesis.rst`) | `signoff-slice-7`, `signoff-top-9` |
| Late ECO (ordering flag) | signs off at every level | specified, reviewed, patched bench 12 of 12, model passes and fails without the count restart, mutants 29 of 30 at each level. Slice stage (`slice-order-3`): 880 cells from the patch, 41 split nets, routed clean, setup +14.9 ps, hold +5.9 ps; `SIGNOFF OPEN pwt_slice_eco` on 19 slew pins up to 406 ps; with 175 old drivers sized up (`slice-order-4`) 1 slew pin at 332 ps, but the frozen placement fails on 98 moved cells. Top stage on its views (`top-order-2`): 3 swaps, no net rerouted, and `SIGNOFF PASS pwt_top_eco` with the frozen check and equivalence (`signoff-top-eco-1`), setup +10.8 ps, hold +28.1 ps; on `top-eco-14` with `slice-order-4`'s views again (`top-order-3`, `signoff-top-eco-2`) | `eco-bench-6`, `eco-model-1`, `slice-order-3`, `signoff-slice-eco-2`, `top-order-2`, `signoff-top-eco-1` |
| `make signoff` wall time | about 4 hours, 5 with the late ECO | not run in one piece; stage times in `runs/make_signoff.rst`: slice detailed route 75 min beside the top, top route 50 min, top ECO 35 min, ordering ECO's slice stage 98 min, each sign-off 13 to 25 min | `make-signoff-1` |

The runs behind these figures, and the commit each ran at (flow and
configuration as committed there; `runs/index.rst` has every run):

| Run | Commit | Run | Commit |
|---|---|---|---|
| `slice-route-6` | `14c511a` | `top-route-10b` | `74d6788` |
| `slice-eco-21`, `signoff-slice-7` | `74d6788` | `top-eco-14`, `signoff-top-9`, `flat-final-6`, `own-top-7`, `top-order-3`, `signoff-top-eco-2` | `3464a57` |
| `make-signoff-1` | `005927c` to `3464a57`, each step's in `runs/make_signoff.rst` | `top-eco-13` | `d6181b0` |
| `signoff-top-8`, `flat-final-5`, `own-top-6`, `top-order-2`, `signoff-top-eco-1` | `64524a1` | `slice-order-3` | `74d6788` |
| `signoff-slice-eco-2`; `slice-order-4`, `signoff-slice-eco-3` | `c4d795d`; `64524a1` | `ci-15`, `ci-16`, `ci-17` | `c4d795d`, `e8a97ce`, `9b362fe` |
| `eco-bench-6` | `b42b134` | | |
| `function-2`, `first_synthesis`, `eco-model-1` | see the index | | |

## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage, mutants,
gate simulation; the slice, `SIGNOFF PASS pwt_slice` (`signoff-slice-7`),
with its floorplan, utilization and scan shift scripts passing on it; the
top, `SIGNOFF PASS pwt_top` (`signoff-top-9`), with its floorplan check, the
reset simulation on gates, the SLVT share, the scan shift of all 19 chains,
flat timing, and clock insertion and skew measured flat passing (`own-top-7`,
`own-top-6`, `flat-final-6`). The late ordering change
is specified, reviewed and verified on the RTL as patches in `eco/`; its slice
stage routes clean and meets timing, and the top takes its views without a
repair and signs off as `pwt_top_eco` (`top-order-2`, `signoff-top-eco-1`),
though against a changed slice that is not yet signed off. `make handoff` writes every view of the closed and
ordering-ECO levels (`handoff-3` to `handoff-6`, on earlier databases).

Open, each in `signoff/pending`: the ordering ECO's slice (one slew pin and
the frozen placement in its last run) and so `pwt_slice_eco`'s sign-off, and
with it the release; and a `make signoff` run in one piece with its wall
time. The pending file names the cause of each. The views' scalar input
constraints are a listed weakness (above), covered by a margin in the flow.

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
| `make signoff` | Both levels from a clean checkout to GDS and through their ECO stages, the ordering ECO at both levels, the whole `signoff` runs of `pwt_slice`, `pwt_top`, `pwt_slice_eco` and `pwt_top_eco`, and the project's own scripts, with each step's wall time in `build/signoff-all/times.csv`. The top places, builds its tree and routes against the slice's global-route views while the slice routes in detail; the top signs off as soon as its ECO is done, and the ordering ECO's slice stage runs beside the closed slice's sign-off. It runs outside CI and takes hours. Its first run (`make-signoff-1`) stopped at the top's global route and was finished by hand with the same targets (`runs/make_signoff.rst`); the order of steps committed at `c4d795d` has not run in one piece. |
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
`flat-final-3`). In `make-signoff-1`, on the rebuilt slice of `slice-eco-21`
and the top of `top-eco-13`, the floorplan checks, the slice's utilization,
the slice's scan shift, the reset simulation on gates, the SLVT share and the
clock measurement passed, the top's scan shift of all 19 chains passed on
`top-eco-12` and on `top-eco-13`, and flat timing failed by 3.7 ps
(`own-top-6`, `flat-final-5`). On `top-eco-14`, with the flow's 60 ps margin
at the slice pins, flat timing and the clock measurement pass, and so do the
floorplan check, the reset simulation on gates, the SLVT share and the scan
shift of all 19 chains (`flat-final-6`, `own-top-7`).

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
