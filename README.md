# Larawag-PWT

Larawag-PWT is the posted-write completion matcher of one host link. It gives
each 64-byte write from the fabric a tag, keeps the line for replay, sends it on
the link, and returns a completion when the host acknowledges it. A retry puts
the write into backoff, and a snoop from the host waits until every write to
its line has been acknowledged. The block is a top, `pwt_top`, around four
identical hardened slices, `pwt_slice`, with 32 SRAM macros, on ASAP7 at
941 ps (1.0625 GHz).

![Placed top: four slices in one row between the strips](runs/top_place.png)

**Status: not signed off.** Both levels are placed at full size with 941 ps in
their constraints, and the slice has its clock tree. The first detailed route
of the slice left 14,282 router violations (run `slice-route-1`), and GDS and
the whole `signoff` run have not been done yet, so every target that needs a
routed layout is open.
Figures below come from the runs named in the table, recorded in `runs/`;
the commit of each run is in `runs/index.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 941 ps | slice WNS +30.2 ps, top WNS -0.4 ps, placed, ideal clock | `slice-place-1`, `top-place-2` |
| Hold at FF, 8 ps uncertainty | 0 ps | not run at FF; the placed top holds +11.0 ps at SS with ideal clocks | `top-place-2` |
| Ring clock and scan shift clock | 10 ns, asynchronous | in the constraints of both modes; not timed after routing | `top-place-1` (early check) |
| Port budgets: west, east, ring | 330 ps, 470 ps, 4.5 ns | in the constraints; early check `sdc` and `constrained` pass at the top | `top-place-1` |
| Clock insertion, corner pin to every flop and macro | 595 ps | slice share 291 ps to 346 ps from the slice pin; the top's trunk not built | `slice-cts-1` |
| Skew within a slice, across the hierarchy | 80 ps, 100 ps | 54.7 ps inside the slice after its own tree, at SS; across the hierarchy not built | `slice-cts-1` |
| Snoop lookup, west pin to west pin, uncontended | 8 cycles | 7 cycles | `function-2` |
| Throughput at a 999-cycle round trip | 2.0 cycles per line | 2.000 (one stream), 2.000 (two streams 4 KB apart), 2.000 (four aligned streams) | `function-2` |
| Tolerated round trip, scaled to 128 tags | 990 cycles | 999 cycles with 128 tags per slice | `function-2` |
| SLVT share of cells | 32% | slice 0.00%, top 0.05% (placed) | `slice-place-1`, `top-place-2` |
| Top outline and channels | about 1.6:1, at most 12 um | 428.22 um x 258.12 um (1.66:1), 11.88 um | `top-place-1` |
| Slice start utilization | 54% | 54.1% at the first synthesis, 52.7% placed | `synth-1`, `slice-place-1` |
| Routing layers | slice M1 to M6, top M1 to M7, M8 and M9 for power | set in the flows; not routed | open |
| Static IR drop | 3% (1% slice, 2% top) | not run | open |
| Size | about 20,000 cells per slice, 12,000 at the top | 27,962 per slice, 18,801 at the top | `synth-1`, `top-place-2` |
| Late ECO (ordering flag) | signs off at every level | not started; the flag is carried as a reserved bit driven 0 | open |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the two
protocol models (`make model`), the full-size RTL, the self-checking bench with
its twelve runs, coverage (top 99.7% of lines and 98.0% of branches, slice
100%), mutants (top 27 of 30, slice 29 of 30, run `function-2`), both levels
placed at 941 ps with scan chains and clock gates, and the early constraint
checks. These are the checks that CI runs, and they pass.

Open: everything from the clock tree on (clock insertion and skew, routing,
GDS, IR drop, DRC, LVS, sign-off timing, gate simulation, equivalence, flat
timing across both levels), RTL freeze and the late ECO. The whole `signoff
run` has not been made at either level yet, so `signoff/pending` holds no rows;
its misses will be listed there when it runs.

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

It runs `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage`
for both levels, the floorplan check on a bad input, the slice flow through
placement with its floorplan and scan check and `signoff run --early`, and the
top's synthesis with `signoff run --early` on its netlist. It also runs
signoff's macro and supply-grid checks on the placed slice. It prints one line
per step and ends with a count of passed and failed steps. From a clean clone
it took 36 minutes on 15 cores (run `ci-2`), most of it the slice placement and
the mutant runs.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Runs both Murphi models and their broken variants |
| `make bench-local` | Builds the bench with Verilator and runs every test |
| `make slice-place`, `make slice-abstract` | Slice flow through placement, and the views for the top |
| `make top-place` | Top flow through placement repair |
| `make reset-xcheck`, `make scan-shift-slice` | Four-state reset simulation, scan shift simulation |
| `make vt-share` | SLVT share of the placed netlists |
| `make *-selftest` | Each own check run on a bad input, which must fail |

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
