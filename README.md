# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz). One late change, the ordering flag of a write that a
snoop finds after its third retry, is made as an ECO on the closed databases.

![Routed top after the ordering ECO (`top-order-4`): four slices in one row between the strips](runs/top_order.png)

**Status: the closed design and the ordering ECO'd design both give SIGNOFF
PASS at both levels on the databases named below, and the project's own
checks pass on both. `make signoff` has not yet run in one piece, and the top
that a clean checkout builds is not the recorded one and is not yet signed
off through its ordering ECO, so release 1.0 is not declared.**

- Closed design: `SIGNOFF PASS pwt_slice` (`signoff-slice-7`, slice
  `slice-eco-21`) and `SIGNOFF PASS pwt_top` (`signoff-top-9`, top
  `top-eco-14`), both with `--record`; flat timing, clock insertion and skew,
  the scan shift of all 19 chains, the reset simulation on gates, the SLVT
  share, the floorplan and utilization checks pass (`flat-final-6`,
  `own-top-7`, `make-signoff-1`).
- Ordering ECO: `SIGNOFF PASS pwt_slice_eco` (`signoff-slice-eco-6`, slice
  `slice-order-6`) with the frozen check (outline, ports, pins, pin order,
  placement and clock tree of the closed slice; 0 cells moved) and
  equivalence with the patched RTL, and `SIGNOFF PASS pwt_top_eco`
  (`signoff-top-eco-4`, top `top-order-4`); flat timing, clock insertion and skew, the scan
  shift of all 19 chains, the reset simulation on gates and the SLVT share
  pass on the changed databases (`flat-order-1`, `own-order-1`).
- Open (`signoff/pending`): `make signoff` in one piece. Its third run
  (`make-signoff-3`, commit `34d859a`, a clean clone alone on the machine)
  rebuilt the slice exactly as recorded: `SIGNOFF PASS pwt_slice`
  (`signoff-slice-8`) and `SIGNOFF PASS pwt_slice_eco`
  (`signoff-slice-eco-7`), with the same slack, drop and router counts, and
  its slice branch ran whole in 15,644 s. Its top placed differently from
  `top-route-10b` (that top's floorplan had been made by an earlier stage
  of the flow), and the top's ECO stopped on a clock leaf named for the
  older tree. The ECO now finds long clock leaves from the routed tree
  (`4993d0f`, `0f3ad4e`), and the top's branches were finished by hand. With
  the first rule, the top missed clock slew at TT by 2.7 ps on 8 pins and
  passed every other check (`signoff-top-10`, `signoff-top-eco-5`). With the
  second, which groups a leaf's flops in x and y (`top-eco-17`), the clean
  build's top gives `SIGNOFF PASS pwt_top` (`signoff-top-11`: setup
  +15.2 ps, hold +24.2 ps, clock slew at TT 43.8 ps, drop 1.75%, record
  23 of 23; picture `runs/top_clean.png`); its ordering ECO stage, flat
  timing and scan shift have not yet run on it. The whole in one piece would take about 5 h 30 min
  against about five hours (`runs/make_signoff.rst`). Release 1.0 waits for
  that run from a clean checkout and `signoff run --release` on each level.
- A listed weakness: the recorded closed top (`top-eco-14` on
  `top-route-10b`) was built by hand over several commits and is not the
  database that a clean checkout builds. Its figures stand for that
  database; the clean build's figures are in `runs/make_signoff.rst`.
- A listed weakness, not a failing check: the slice's views give each input
  scalar setup and hold constraints, written with no input transition, so
  the top's sign-off through the views is optimistic on paths into the
  slices. Flat timing missed by 3.7 ps on a path that the view read 59.1 ps
  better (`flat-final-5`); the top's flow repairs those paths with 60 ps
  more setup uncertainty at the slice clock pins, and flat timing passes
  (`flat-final-6`, `flat-order-1`). Views written at a stated input
  transition, with that transition as each input's limit, are the
  cause-level fix and are not made. The top's own slow view carries none of
  that margin (`views-margin-1`: written again without it, it is identical).

The RTL was frozen at commit `11f17a2`. One change followed, for a failing
test: the specification's start-up order loaded the reset value of
`TX_CREDITS`, and the configuration crossing was fixed at `34de890`
(`runs/rtl_freeze.rst`). Figures below come from the runs named in the
table, recorded in `runs/`; the commit of each run is in `runs/index.rst`.

## Targets

| Target | Limit | Closed design | Ordering ECO'd design |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice +15.4 ps, top +12.7 ps (`signoff-slice-7`, `signoff-top-9`) | slice +10.5 ps, top +12.7 ps (`signoff-slice-eco-6`, `signoff-top-eco-4`) |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | slice +5.3 ps, top +28.1 ps (same runs) | slice +4.8 ps, top +28.1 ps (same runs) |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at every corner at each level (same runs) | the same (same runs) |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels | the same, with the patched constraints |
| Clock insertion, corner pin to every flop and macro | 595 ps | 567.1 ps, measured flat (`flat-final-6`) | 569.8 ps (`flat-order-1`) |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 75.8 ps in each slice, 78.3 ps across (`flat-final-6`) | 78.4 ps in each slice, 80.9 ps across (`flat-order-1`) |
| Clock slew | 60 ps at TT | every clock pin within at both levels | the same |
| Slew and load | 320 ps | every pin within at both levels, the slice inputs at the top included | the same (`signoff-slice-eco-6`, `signoff-top-eco-4`) |
| Flat timing across both levels | 0 ps | setup +13.5 ps (+28.9 ps into the slices), hold +6.5 ps, shift passes (`flat-final-6`) | setup +10.5 ps (+31.4 ps into the slices), hold +6.4 ps, shift passes (`flat-order-1`) |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles (`function-2`, `signoff-slice-7`) | 7 cycles (`signoff-slice-eco-6`) |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 for one stream, two streams 4 KB apart and four aligned streams (`function-2`, `signoff-slice-7`) | 2.000 (`signoff-slice-eco-6`) |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice (`signoff-top-9`) | 999 cycles (`signoff-top-eco-4`) |
| SLVT share of cells | 32% | slice 4.66%, top 3.72% (`own-top-7`) | slice 5.72%, top 3.72% (`own-order-1`) |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um (`own-top-7`) | unchanged; frozen outline, ports and pins (`signoff-top-eco-4`) |
| Slice outline (frozen) | 83.16 um x 187.65 um | 15,605 um2; sign-off `goals` pass (`signoff-slice-7`) | unchanged; frozen outline, ports, pins, placement and clock tree (`signoff-slice-eco-6`) |
| Slice start utilization | 54% | 52.3% at the start (`make-signoff-1`) | not applicable: the ECO starts from the closed slice |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice M2 to M6, top M2 to M7 with the M8 and M9 mesh; 0 router violations (`slice-route-6`, `top-route-10b`) | the same; 0 router violations after both of the slice ECO's routes (`slice-order-6`) |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.67%, top 1.75% (`signoff-slice-7`, `signoff-top-9`) | slice 0.67%, top 1.75% (`signoff-slice-eco-6`, `signoff-top-eco-4`) |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | pass at both levels |
| Scan | full scan, every chain shifts | all 19 chains through the closed slice and `top-eco-14`, 2,836 bits each (`own-top-7`) | all 19 chains through the changed databases (`own-order-1`) |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice and 18,653 at the top at synthesis; 128 tags stand (`runs/first_synthesis.rst`) | 28,582 per slice at the patched RTL's synthesis; 965 cells added to the closed slice, 2 removed, 388 of another cell, 0 moved, 3,313 nets rerouted (`signoff-slice-eco-6`) |
| Late ECO (ordering flag) | signs off at every level | | specified, reviewed, patched bench 12 of 12, model passes and fails without the count restart, mutants 29 of 30 at each level (`eco-bench-6`, `eco-model-1`); `doc/eco.rst` has the changes and timing |
| `make signoff` wall time | about 4 hours, 5 with the late ECO | not run in one piece (`make-signoff-1` finished by hand, `make-signoff-2` stopped, `make-signoff-3` stopped at the top's ECO and finished by hand; its slice branch ran whole in 15,644 s); stage times in `runs/make_signoff.rst` | as for the closed design |

The runs behind these figures, and the commit each ran at (flow and
configuration as committed there; `runs/index.rst` has every run):

| Run | Commit | Run | Commit |
|---|---|---|---|
| `slice-route-6` | `14c511a` | `top-route-10b` | `74d6788` |
| `slice-eco-21`, `signoff-slice-7` | `74d6788` | `top-eco-14`, `signoff-top-9`, `flat-final-6`, `own-top-7` | `3464a57` |
| `make-signoff-1` | `005927c` to `3464a57`, each step's in `runs/make_signoff.rst` | `make-signoff-2` | `8f68757` |
| `make-signoff-3`, `signoff-slice-8`, `signoff-slice-eco-7` | `34d859a` | `top-eco-16`, `signoff-top-10`, `signoff-top-eco-5`; `top-eco-17`, `signoff-top-11` | `4993d0f`; `0f3ad4e` |
| `views-margin-1` | `34d859a` | `top-order-5`, `flat-final-7`, `flat-order-2` (own checks of `make-signoff-3`) | `4993d0f` |
| `ci-20` | `adc0ba6` | | |
| `slice-order-6` | `8f68757` (edit and first route), `df770be` (the rest) | `signoff-slice-eco-6` | `df770be` |
| `top-order-4`, `signoff-top-eco-4` | `df770be` | `flat-order-1`, `own-order-1`, `handoff-8` | `df770be` |
| `eco-bench-6` | `b42b134` | `function-2`, `first_synthesis`, `eco-model-1` | see the index |

## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage, mutants,
gate simulation; the slice and the top of the closed design, each `SIGNOFF
PASS` with every own check passing on them; the ordering change, specified,
reviewed and verified on the RTL as patches in `eco/`, taken through the
closed slice and top as ECO stages (`make slice-order`, `make top-order`),
`SIGNOFF PASS` at both levels with its own checks passing; `make handoff`
for every variant of both levels (`handoff-7`, `handoff-8`).

Open, in `signoff/pending`: `make signoff` in one piece with its wall time,
and with it release 1.0, which also needs `signoff run --release` on each
level. The top that a clean checkout builds has not yet been signed off
through its ordering ECO with the present clock-leaf rule (`top-order-5`
and `signoff-top-eco-5` ran on `top-eco-16`). The views' scalar input constraints are a listed weakness (above),
covered by a margin in the flow.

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
routability-driven and takes 867 s of it. At `d96f1f4` it passed 10 of 10 in about 25 minutes beside the top's routing (`ci-9`), at `6d1d3f8` in about 31 minutes beside a scan simulation (`ci-10`), at `89ddaeb` in about 19 minutes beside the top's ECO router (`ci-11`), at `871b3a1` in about 27 minutes beside the top's scan shift (`ci-12`), at `09024d6` beside two routing runs (`ci-13`), at `4942789` in about 28 minutes on an idle machine (`ci-14`), at `c4d795d`, `e8a97ce` and `9b362fe` in 12 to 21 minutes (`ci-15` to `ci-17`), at `df770be` in about 16 minutes beside the top's ordering sign-off (`ci-18`), at `ca998ac` in about 13 minutes on an idle machine (`ci-19`), and at `adc0ba6` in 826 s beside the top's ECO and sign-off (`ci-20`).

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS and through their ECO stages, the ordering ECO at both levels, the whole `signoff` runs of `pwt_slice`, `pwt_top`, `pwt_slice_eco` and `pwt_top_eco`, and the project's own scripts on the closed and on the changed databases, with each step's wall time in `build/signoff-all/times.csv`. The top places, builds its tree and routes against the slice's global-route views while the slice routes in detail; the top signs off as soon as its ECO is done, and the ordering ECO's slice stage runs beside the closed slice's sign-off. It runs outside CI and takes hours. It has not run in one piece: `make-signoff-1` stopped at the top's global route (since fixed) and was finished by hand, `make-signoff-2` lost the top's detailed route to the out-of-memory killer beside a hand-run route and was stopped, and `make-signoff-3` stopped at the top's ECO on a clock leaf named for an older tree (since fixed) and was finished by hand (`runs/make_signoff.rst`). |
| `make slice-order`, `make slice-order-views`, `make top-order` | The ordering ECO: the slice stage on the closed slice (patch, placement at its own site, in-place strengthening, route, slew buffers and a second route, swaps), its views, and the top's stage against them |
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
shift of all 19 chains (`flat-final-6`, `own-top-7`). On the ordering ECO'd databases (`slice-order-6` and the top's order variant) flat timing, the clock measurement, the reset simulation on gates, the SLVT share and the scan shift of all 19 chains pass (`flat-order-1`, `own-order-1`). In `make-signoff-3`, on the clean build's closed slice and `top-eco-16`, the floorplan checks, the slice's utilization and scan shift, the reset simulation on gates, the SLVT share (slice 4.66%, top 2.82%), flat timing, the clock measurement and the top's scan shift of all 19 chains (3,104 s) pass (`flat-final-7`); on its ordering ECO databases (`slice-order-7`, `top-order-5`) the reset simulation on gates, the SLVT share, flat timing, the clock measurement and the top's scan shift of all 19 chains (2,958 s) pass (`flat-order-2`). These ran on `top-eco-16`'s database, not on `top-eco-17`'s.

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
