#!/bin/bash
# ECO route: route only the nets an ECO left without wires, hold every other
# wire exactly as it is.
#
#   eco_route.sh IN.odb OUT.odb [WORK]
#
# IN.odb is the edited design, with the wires of the changed nets destroyed.
# OUT.odb has those nets routed and every other net's wiring unchanged,
# except held nets that the router reports in the way of a changed net (a
# held wire over a new cell's pin): those are routed again in a second pass
# and listed in WORK/ripped_nets.txt. The route fails when a violation with
# a routed net remains.
# Needs openroad on PATH and FLOW_HOME (ORFS). ECO_LEFS lists the LEFs to
# read, tech LEF first, and ECO_THREADS the threads (4). Without them, and
# without ECO_MIN_LAYER, ECO_MAX_LAYER and ECO_MIN_CLK_LAYER, the slice's
# libraries and layers are used: M2 to M6, clocks from M4
# (flow/slice/config.mk).
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
export ECO_IN=$(realpath "$1")
export ECO_OUT=$(realpath -m "$2")
export ECO_WORK=$(realpath -m "${3:-$(dirname "$ECO_OUT")/eco_work}")
export ECO_MIN_LAYER=${ECO_MIN_LAYER:-M2}
export ECO_MAX_LAYER=${ECO_MAX_LAYER:-M6}
export ECO_MIN_CLK_LAYER=${ECO_MIN_CLK_LAYER:-M4}
export ECO_END_ITER=${ECO_END_ITER:-64}
export ECO_WINDOW=${ECO_WINDOW:-5}
export ECO_GUARD=${ECO_GUARD:-1}
passes=${ECO_PASSES:-3}
# The first pass stops after a few iterations: a held wire over a new cell's
# pin leaves violations that no iteration clears, and each late iteration
# sweeps the whole die. Once the held nets in the way are known, the next
# pass routes with ECO_END_ITER.
probe_iter=${ECO_PROBE_ITER:-3}
end_iter=$ECO_END_ITER
mkdir -p "$ECO_WORK"
rm -f "$ECO_WORK/ripped_nets.txt" "$ECO_WORK"/scratch_drc.rpt*
start=$(date +%s)
step() {
  local name=$1
  shift
  local t0=$(date +%s)
  "$@" > "$ECO_WORK/$name.log" 2>&1
  local rc=$?
  echo "eco route: $name $(( $(date +%s) - t0 )) s"
  return $rc
}
fail() {
  echo "eco route: $1"
  exit 1
}
step prep openroad -no_init -exit "$here/eco_prep.tcl" || fail "prep failed"

# Pass the design through when no net lost its wire
if ! grep -q . "$ECO_WORK/changed_nets.txt"; then
  grep -h "eco route:" "$ECO_WORK/prep.log"
  cp "$ECO_IN" "$ECO_OUT"
  echo "eco route: nothing to route, $ECO_OUT is a copy of $ECO_IN"
  exit 0
fi
step patches python3 "$here/eco_def.py" patches "$ECO_WORK/eco.def" "$ECO_WORK/changed_nets.txt" \
  "$ECO_WORK/held_patches.txt" || fail "patches failed"

# Route, and route again with the held nets that stood in the way
for pass in $(seq 1 "$passes"); do
  if [ "$pass" = 1 ]; then export ECO_END_ITER=$probe_iter; else export ECO_END_ITER=$end_iter; fi
  step scratch_$pass openroad -no_init -exit "$here/eco_scratch.tcl" || fail "scratch $pass failed"
  grep -h "eco route:\|DRT-0199\|GRT-0014" "$ECO_WORK/scratch_$pass.log" | tail -6
  if grep -q "nets leave their windows" "$ECO_WORK/scratch_$pass.log" \
     && ! grep -q "eco route: 0 nets leave their windows" "$ECO_WORK/scratch_$pass.log"; then
    [ "$ECO_WINDOW" = 0 ] && fail "routes leave the die's window"
    echo "eco route: a route leaves its window, routing on the whole die"
    export ECO_WINDOW=0
    step scratch_${pass}_die openroad -no_init -exit "$here/eco_scratch.tcl" || fail "scratch failed"
  fi
  if [ "$pass" = 1 ]; then
    step counts python3 "$here/eco_def.py" counts "$ECO_WORK/held_patches.txt.counts" \
      "$ECO_WORK/held_shapes.counts" || fail "the held nets' special shapes do not match their DEF"
  fi
  cp "$ECO_WORK/scratch_routed.def" "$ECO_WORK/scratch_routed_$pass.def"
  python3 "$here/eco_def.py" blockers "$ECO_WORK/scratch_drc.rpt" "$ECO_WORK/route_nets.txt" \
    "$ECO_WORK/held_shapes.counts" "$ECO_WORK/ripped_nets.txt"
  rc=$?
  cp "$ECO_WORK/scratch_drc.rpt" "$ECO_WORK/scratch_drc_$pass.rpt" 2>/dev/null
  [ $rc = 0 ] && break
  if [ $rc = 3 ] && [ "$pass" != 1 ]; then
    echo "eco route: violations remain that no held net explains"
    break
  fi
  [ "$pass" = "$passes" ] && echo "eco route: violations remain after $passes passes"
done

step splice python3 "$here/eco_def.py" splice "$ECO_WORK/eco.def" "$ECO_WORK/scratch_routed.def" \
  "$ECO_WORK/route_nets.txt" "$ECO_WORK/eco_out.def" || fail "splice failed"
step readback openroad -no_init -exit "$here/eco_readback.tcl" || fail "readback failed"
grep -h "eco route:\|eco def:" "$ECO_WORK"/{prep,patches,counts,splice,readback}.log
grep -h "ANT-000" "$ECO_WORK"/readback.log | tail -2
echo "eco route: total $(( $(date +%s) - start )) s"

# Fail on what the router left, once the result is written for a look
if [ $rc != 0 ]; then
  fail "violations with routed nets remain ($ECO_WORK/scratch_drc.rpt)"
fi
