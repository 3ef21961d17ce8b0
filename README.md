# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz). One late change, the ordering flag of a write that a
snoop finds after its third retry, is made as an ECO on the closed databases.

![Routed top after the ordering ECO, as a clean checkout builds it (`top-order-6` in `make-signoff-4`, written by `flow/common/picture.tcl`; the ordering stage changed no top cell, and the picture is byte for byte that of `top-eco-17`): four slices in one row between the strips](runs/top_clean.png)

**The design on main is not released.** Two faults of release 1.0 are mended
in its RTL. The ring node now leaves reset in the first `ring_clk` cycle that
begins with `ring_rst_n` high, so a frame that starts in that cycle is passed
on whole, and `ring_rst_n` is released synchronously to `ring_clk` within the
ring inputs' budget. In the slice, a line read that waited a cycle goes ahead
of a snoop, so snoops in every cycle no longer hold off reissues and released
writes. The bench has a test for each that fails on release 1.0's RTL
(`tb-ring-release-1`, `tb-snoop-stream-1`, `runs/function.rst`). Flat timing
now also times hold at SS, and CI runs the ordering change's checks. The
mended design is being laid out in `make-signoff-5` (`runs/make_signoff.rst`).
Its closed slice reached `signoff-slice-10`: every check passes except 4
slew pins at 320.5 ps against 320 ps, for which the slice's ECO margin is now
raised, untested. Its closed top, ordering ECO, flat timing and release runs
have not finished. `signoff/pending` lists each open item, and the figures
below, unless a row says otherwise, are release 1.0's.

**Release 1.0 is the design at commit `cd16999`.** One `make signoff` from a clean
checkout of commit `cd16999` (`make-signoff-4`, `runs/make_signoff.rst`)
rebuilt both levels to GDS and through their ECO stages and the ordering
ECO, and gave `SIGNOFF PASS` for `pwt_slice`, `pwt_top`, `pwt_slice_eco`
and `pwt_top_eco`; the project's own scripts passed on its closed and its
changed databases. It took 22,904 s (6 h 22 min) of wall time. `signoff run --release`
then gave `SIGNOFF PASS` on each of the four levels, on that run's
databases, with nothing open (`release-1` to `release-4`).

- Closed design: `SIGNOFF PASS pwt_slice` (`signoff-slice-9`, slice
  `slice-eco-23`) and `SIGNOFF PASS pwt_top` (`signoff-top-12`, top
  `top-eco-18`), record check 21 of 21 and 23 of 23; flat timing, clock
  insertion and skew, the scan shift of all 19 chains, the four-state reset
  simulation on the RTL and on gates, the SLVT share, the slice's
  utilization and the floorplan, channel and outline checks pass
  (`flat-final-8`, `own-top-8`).
- Ordering ECO: `SIGNOFF PASS pwt_slice_eco` (`signoff-slice-eco-8`, slice
  `slice-order-8`) with the frozen check (outline, ports, pins, pin order,
  placement and clock tree of the closed slice) and equivalence with the
  patched RTL, and `SIGNOFF PASS pwt_top_eco` (`signoff-top-eco-6`, top
  `top-order-6`); flat timing, clock insertion and skew, the scan shift of
  all 19 chains, the reset simulation on gates and the SLVT share pass on
  the changed databases (`flat-order-3`, `own-order-3`).
- Open: nothing in `signoff/pending`. A missed goal and listed weaknesses,
  none of them a failing check, follow.
- A goal missed, not a failing check: `make signoff` took 22,904 s
  (6 h 22 min) against the planned about five hours with
  the late change. The closed design's part, both levels to sign-off with
  their own scripts, was done at 14,641 s (4 h 4 min) of that run, against
  the planned about four hours. The longest chain is the ordering ECO's slice stage
  (10,055 s, two detailed routes at six threads, after the slice's own
  route of 5,444 s) followed by the top's
  ordering stage, its checks and the scan shift of its 19 chains
  (2,896 s in gate simulation). The run was also slowed by the two
  release probes that ran beside its first hour (`release-probe-1` and
  `-2`): its first steps took 26% to 51% longer than the same steps of
  `make-signoff-3`, and a one-thread step that ran alone took 31% longer,
  so part of the difference is the machine's speed that day; the release
  runs of the closed levels ran beside the ordering ECO's slice stage. From
  `make-signoff-3`'s step times the same chain would take about 5 h 30 min.
  The requirements set no wall time for `make signoff`, so the miss is not
  a sign-off item and stands here rather than in `signoff/pending`.
- The slice's views give each input scalar setup and hold constraints,
  written with no input transition, so the top's sign-off through the
  views is optimistic on paths into the slices. Flat timing missed by
  3.7 ps on a path that the view read 59.1 ps better (`flat-final-5`); the
  top's flow repairs those paths with 60 ps more setup uncertainty at the
  slice clock pins, and flat timing passes (`flat-final-8`,
  `flat-order-3`). Views written at a stated input transition, with that
  transition as each input's limit, are the cause-level fix and are not
  made. The top's own slow view carries none of that margin
  (`views-margin-1`: written again without it, it is identical).
- One mutant survives at each level's sign-off: in the slice, the byte-enable
  memory's clock inverted at its pin (survivor 8), and at the top, the ring
  node's ask synchronizer stuck at 1 (survivor 23). `runs/function.rst`
  gives the reasoning for each and why no test of the ports catches it.
- Earlier recorded databases (`top-eco-14` and `top-order-4`, whose top
  was built by hand over several commits) are not what a clean checkout
  builds; their runs stay in `runs/` and the figures below are the clean
  build's.

The RTL was frozen at commit `11f17a2`. One change followed, for a failing
test: the specification's start-up order loaded the reset value of
`TX_CREDITS`, and the configuration crossing was fixed at `34de890`
(`runs/rtl_freeze.rst`). The targets below come from `make-signoff-4`, at
commit `cd16999`, and the release runs on its databases, recorded in
`runs/make_signoff.rst`, except the size at synthesis and the late ECO's
bench and model row, which name their own runs; `runs/index.rst` has every
run and its commit.

## Targets

The figures are release 1.0's, from `make-signoff-4` (commit `cd16999`, a
clean checkout) unless a row names another run; the release runs on its
databases gave the same figures. The mended design's figures so far follow
the table.

| Target | Limit | Closed design | Ordering ECO'd design |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice +15.4 ps, top +15.2 ps (`signoff-slice-9`, `signoff-top-12`) | slice +10.5 ps, top +15.2 ps (`signoff-slice-eco-8`, `signoff-top-eco-6`) |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | slice +5.3 ps, top +24.2 ps (same runs) | slice +4.8 ps, top +24.2 ps (same runs) |
| Ring clock and scan shift clock | 10 ns, asynchronous | both modes timed at every corner at each level (same runs) | the same (same runs) |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; sign-off `sdc` and `constrained` pass at both levels; port skew at the top 35.9 ps of 47.05 ps | the same, with the patched constraints |
| Clock insertion, corner pin to every flop and macro | 595 ps | 577.3 ps, measured flat (`flat-final-8`) | 577.3 ps (`flat-order-3`) |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 75.8 ps in each slice, 86.7 ps across (`flat-final-8`) | 78.4 ps in each slice, 86.7 ps across (`flat-order-3`) |
| Clock slew | 60 ps at TT | slice 27.0 ps, top 43.8 ps (`signoff-slice-9`, `signoff-top-12`) | slice 28.0 ps, top 43.8 ps |
| Slew and load | 320 ps | every pin within at both levels, the slice inputs at the top included (same runs) | the same (`signoff-slice-eco-8`, `signoff-top-eco-6`) |
| Flat timing across both levels | 0 ps | setup +15.2 ps (+48.1 ps into the slices), hold +6.5 ps, shift passes (`flat-final-8`) | setup +10.5 ps (+50.5 ps into the slices), hold +6.4 ps, shift passes (`flat-order-3`) |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles (`signoff-slice-9`) | 7 cycles (`signoff-slice-eco-8`) |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 for one stream, for two streams 4 KB apart in the set order and for four 8 KB apart, each stream placed 1 MB further on so that no line is written twice (`signoff-slice-9`) | 2.000 (`signoff-slice-eco-8`) |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice (`signoff-top-12`) | 999 cycles (`signoff-top-eco-6`) |
| SLVT share of cells | 32% | slice 4.66%, top 2.85% (`own-top-8`) | slice 5.72%, top 2.85% (`own-order-3`) |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um (`own-top-8`) | unchanged; frozen outline, ports and pins (`signoff-top-eco-6`) |
| Slice outline (frozen) | 83.16 um x 187.65 um | 15,605 um2; sign-off `goals` pass (`signoff-slice-9`) | unchanged; frozen outline, ports, pins, placement and clock tree (`signoff-slice-eco-8`) |
| Slice start utilization | 54% | 52.3% at the start (`own-top-8`) | not applicable: the ECO starts from the closed slice |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | slice M2 to M6, top M2 to M7 with the M8 and M9 mesh; 0 router violations (`signoff-slice-9`, `signoff-top-12`) | the same; 0 router violations (`signoff-slice-eco-8`, `signoff-top-eco-6`) |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.67%, top 1.75% (`signoff-slice-9`, `signoff-top-12`) | slice 0.67%, top 1.75% (`signoff-slice-eco-8`, `signoff-top-eco-6`) |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels (same runs) | pass at both levels (same runs) |
| Scan | full scan, every chain shifts | all 19 chains through the closed slice and top, 2,836 bits each (`own-top-8`) | all 19 chains through the changed databases (`own-order-3`) |
| Size | about 20,000 cells per slice, 12,000 at the top | 28,129 per slice and 18,653 at the top at synthesis; 128 tags stand (`runs/first_synthesis.rst`) | 28,582 per slice at the patched RTL's synthesis; 965 cells added to the closed slice, 2 removed, 388 of another cell, 0 moved, 3,313 nets rerouted (`signoff-slice-eco-8`); at the top, counted from its routed base through its ECO rounds, 583 added, 0 removed, 547 resized, 0 moved, 935 nets rerouted (`signoff-top-eco-6`) |
| Late ECO (ordering flag) | signs off at every level | | specified, reviewed, patched bench 12 of 12, model passes and fails without the count restart, mutants 29 of 30 at each level (`eco-bench-6`, `eco-model-1`); `doc/eco.rst` has the changes and timing |
| `make signoff` wall time | about 4 hours, 5 with the late ECO | 22,904 s (6 h 22 min) in one piece, over the planned about five hours (`make-signoff-4`); stage times in `runs/make_signoff.rst` | as for the closed design |
| Release bars (`signoff run --release`) | nothing open | `SIGNOFF PASS pwt_slice`, `SIGNOFF PASS pwt_top` (`release-1`, `release-2`) | `SIGNOFF PASS pwt_slice_eco`, `SIGNOFF PASS pwt_top_eco` (`release-3`, `release-4`) |

The runs behind these figures, all at commit `cd16999` in `make-signoff-4`
(`runs/make_signoff.rst`; `runs/index.rst` has every run, earlier ones
included):

| Level | Closed design | Ordering ECO'd design |
|---|---|---|
| Slice | `slice-eco-23`, `signoff-slice-9`, `release-1` | `slice-order-8`, `signoff-slice-eco-8`, `release-3` |
| Top | `top-route-12`, `top-eco-18`, `signoff-top-12`, `release-2` | `top-order-6`, `signoff-top-eco-6`, `release-4` |
| Both, own scripts | `flat-final-8`, `own-top-8` | `flat-order-3`, `own-order-3` |

CI: `ci-21`, 10 of 10 steps in 997 s from a clean clone with an empty HOME at `75ff5f9`, beside the last release run and the scan shift.

The mended design so far, from `make-signoff-5` (commit `c012eef`, the
slice's ECO run by hand with the scratch router and a 5% slew margin):

| Target | Limit | Mended closed slice (`signoff-slice-10`) |
|---|---|---|
| Core clock at SS, setup | 941 ps | +10.5 ps |
| Hold at SS and FF | 0 ps | +19.4 ps at SS, +4.7 ps at FF |
| Slew and load | 320 ps | 4 pins at 320.5 ps at FF (open) |
| Clock slew at TT | 60 ps | 36.5 ps |
| Static IR drop | 1% | 0.65% |
| DRC, LVS, equivalence, gate simulation, bench, mutants, coverage | pass | pass |
| Snoop lookup, throughput, tolerated round trip | 8 cycles, 2.0 cycles per line, 990 cycles | 7 cycles, 2.000, 999 cycles with 128 tags |

Its closed top was routed with 0 router violations after placement at
-0.5 ps, and the first stage of its ECO ended at setup +10.9 ps and hold
+37.2 ps at SS and +23.2 ps at FF, with no slew pin over (`top-eco-19`).
Pictures of the mended slice and top are `runs/slice_mended.png` and
`runs/top_mended.png`. The ordering ECO on its closed slice sweeps one cell, the tie on
`xmit_header[11]`, and adds 890. The rest of the run had not finished when
this README was written.


## What is closed and what is open

Closed: the specification, interface, review table and integration guide
(`doc/`), the two protocol models (`make model`), the full-size RTL, frozen at
`11f17a2`, the self-checking bench with its twelve runs, coverage, mutants,
gate simulation; the slice and the top of the closed design, each `SIGNOFF
PASS` with every own check passing on them; the ordering change, specified,
reviewed and verified on the RTL as patches in `eco/`, taken through the
closed slice and top as ECO stages (`make slice-order`, `make top-order`),
`SIGNOFF PASS` at both levels with its own checks passing; all of it rebuilt
by one `make signoff` from a clean checkout (`make-signoff-4`) and passed
with `signoff run --release` at each level; `make handoff` for every
variant of both levels (`handoff-7`, `handoff-8` on the earlier recorded
databases, and `handoff-9` on the release build's).

Closed on main since release 1.0: the two RTL mends with their tests, the
interface, specification and integration guide rules that go with them, flat
hold at SS in `make flat-timing`, and the ordering change's checks in CI.

Open, each a row in `signoff/pending`: the mended design's layout and
sign-off. Of `make-signoff-5`, only the closed slice is signed off, with 4
slew pins 0.5 ps over; the closed top, the ordering ECO at both levels, flat
timing (hold at SS among it) and the release runs have not finished, and the
design has not been built by one `make signoff`. The pipeline model does not
model the line reads, which can now delay a snoop by a cycle
(`doc/protocol_models.rst`). For release 1.0, the wall time of `make signoff`
(22,904 s) is over the planned about five hours, and the views' scalar input
constraints are a listed weakness covered by a margin in the flow (both
above).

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

It runs `signoff lock`, then four groups side by side:
`signoff run --only lock,design,bench,mutants,coverage` for each level,
`make eco-src` followed by the same checks of `pwt_slice_eco` and
`pwt_top_eco` on the patched copy that the ordering change builds from, and
the floorplan check on a bad input followed by the slice flow through
placement with its floorplan and scan check, `signoff run --early`, signoff's
macro and supply-grid checks on the placed slice, and the top's synthesis with
`signoff run --early` on its netlist. It prints one line per step and ends with
a count of passed and failed steps. From a clean clone with an empty HOME it
took about 10 minutes on 15 cores (run `ci-5`, commit `675c0ed`), most of it
the slice placement, and about 29 minutes at commit `53a3005` while other
runs held most of the machine (`ci-7`). At commit `c775d86`, on an idle
machine, it took about 20 minutes (`ci-8`): the slice's placement now runs
routability-driven and takes 867 s of it. At `d96f1f4` it passed 10 of 10 in about 25 minutes beside the top's routing (`ci-9`), at `6d1d3f8` in about 31 minutes beside a scan simulation (`ci-10`), at `89ddaeb` in about 19 minutes beside the top's ECO router (`ci-11`), at `871b3a1` in about 27 minutes beside the top's scan shift (`ci-12`), at `09024d6` beside two routing runs (`ci-13`), at `4942789` in about 28 minutes on an idle machine (`ci-14`), at `c4d795d`, `e8a97ce` and `9b362fe` in 12 to 21 minutes (`ci-15` to `ci-17`), at `df770be` in about 16 minutes beside the top's ordering sign-off (`ci-18`), at `ca998ac` in about 13 minutes on an idle machine (`ci-19`), at `adc0ba6` in 826 s beside the top's ECO and sign-off (`ci-20`), at `75ff5f9` in 997 s beside the last release run and scan shift (`ci-21`), and at `d442e74` in 815 s on an idle machine (`ci-22`). With the ordering change's checks added it passed 13 of 13 at `c012eef` in about 880 s beside the slice's global route and the top's placement (`ci-23`), and at `918e711` in about 930 s beside the top's ECO (`ci-24`).

## Other targets

| Target | What it does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS and through their ECO stages, the ordering ECO at both levels, the whole `signoff` runs of `pwt_slice`, `pwt_top`, `pwt_slice_eco` and `pwt_top_eco`, and the project's own scripts on the closed and on the changed databases, with each step's wall time in `build/signoff-all/times.csv`. The top places, builds its tree and routes against the slice's global-route views while the slice routes in detail; the top signs off as soon as its ECO is done, and the ordering ECO's slice stage runs beside the closed slice's sign-off. It runs outside CI and takes hours. It ran in one piece for the first time in `make-signoff-4` (22,904 s, commit `cd16999`); `make-signoff-1` to `-3` stopped and were finished by hand (`runs/make_signoff.rst`). |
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
| `make flat-timing`, `make clock-insertion` | Both levels flat with extracted parasitics: setup at SS and hold at SS and at FF across the slice boundaries, in both modes, and the clock insertion and skew from the corner pin |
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
shift of all 19 chains (`flat-final-6`, `own-top-7`). On the ordering ECO'd databases (`slice-order-6` and the top's order variant) flat timing, the clock measurement, the reset simulation on gates, the SLVT share and the scan shift of all 19 chains pass (`flat-order-1`, `own-order-1`). In `make-signoff-4` (commit `cd16999`), on the closed databases, the floorplan checks at both levels, the slice's utilization and scan shift, the reset simulation on the RTL and on gates, the SLVT share (slice 4.66%, top 2.85%), flat timing, the clock measurement and the top's scan shift of all 19 chains (2,826 s) pass (`own-top-8`, `flat-final-8`); on its ordering ECO databases the reset simulation on gates, the SLVT share (slice 5.72%, top 2.85%), flat timing, the clock measurement and the top's scan shift of all 19 chains (2,896 s) pass (`own-order-3`, `flat-order-3`). Before it, in `make-signoff-3`, the same scripts passed on the clean build's closed slice, `top-eco-16` and `top-order-5` (`flat-final-7`, `flat-order-2`).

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
