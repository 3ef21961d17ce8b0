#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Thread counts, pinned so that runs repeat
# The slice and the top build side by side from the slice's placement on:
# eight threads for the slice, six for the top's placement and eight for its
# routing. The ordering ECO's route takes fourteen (its own setting). Override
# only to reproduce a run made at other counts.
SLICE_PLACE_CORES=${SLICE_PLACE_CORES:-14}
SLICE_CORES=${SLICE_CORES:-8}
TOP_PLACE_CORES=${TOP_PLACE_CORES:-6}
TOP_ROUTE_CORES=${TOP_ROUTE_CORES:-8}
SLICE_SIGNOFF_JOBS=${SLICE_SIGNOFF_JOBS:-6}
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-12}

LOGS=build/signoff-all
SLICE_FINAL=build/slice/results/asap7/pwt_slice/eco/6_final.odb
TOP_FINAL=build/top/results/asap7/pwt_top/eco/6_final.odb
SLICE_ORDER_DIR=build/slice/results/asap7/pwt_slice/order
TOP_ORDER_DIR=build/top/results/asap7/pwt_top/order
mkdir -p $LOGS
rm -f $LOGS/*.status $LOGS/*.done $LOGS/times.csv
echo "step,branch,start,end,seconds,result" > $LOGS/times.csv
begin=$SECONDS

# Priorities
# The slice's chain (route, ECO, ordering route) sets the wall time; the top
# has hours in hand beside it (make-signoff-6: the top's ECO ended 5,388 s
# after the slice's). The top's flow steps run at the lowest CPU priority,
# so that the slice's route and the ordering route keep their threads, and
# every step beside the ordering route (19.3 GB at its peak) is the kernel's
# first choice when memory runs out, ahead of that route. Neither setting
# changes a result: the tools' results depend on their thread counts alone.
low() { choom -n 500 -- nice -n 19 "$@"; }
spare() { choom -n 500 -- "$@"; }

# Run one step, log it, and record its wall time and result
step() {
    local branch=$1 name=$2
    shift 2
    echo "signoff-all: [$branch] step $name: $*"
    local start=$SECONDS result
    if "$@" > "$LOGS/$name.log" 2>&1; then
        result=pass
    else
        result=FAIL
        echo "signoff-all: [$branch] step $name FAILED; last lines of $LOGS/$name.log:"
        tail -n 20 "$LOGS/$name.log"
    fi
    echo "$result" > "$LOGS/$name.status"
    echo "$name,$branch,$((start - begin)),$((SECONDS - begin)),$((SECONDS - start)),$result" >> $LOGS/times.csv
    echo "signoff-all: [$branch] step $name $result in $((SECONDS - start)) s"
    grep -h "^SIGNOFF \|PASS$\|FAIL$" "$LOGS/$name.log" | tail -n 3
    [ $result = pass ]
}

# Slice to placement, and the placed abstract that the top synthesizes against
step slice slice-place make slice-abstract SLICE_CORES=$SLICE_PLACE_CORES || { echo "signoff-all: stopped"; exit 1; }

# Slice branch: tree, global route and its views for the top, routing, GDS,
# the ECO round, then the ordering ECO beside the closed slice's sign-off
slice_branch() {
    step slice slice-cts make slice-cts SLICE_CORES=$SLICE_CORES &&
    step slice slice-grt make slice-grt slice-grt-views SLICE_CORES=$SLICE_CORES &&
    step slice slice-route make slice-route SLICE_CORES=$SLICE_CORES &&
    step slice slice-gds make slice-gds SLICE_CORES=$SLICE_CORES &&
    step slice slice-eco make slice-eco SLICE_CORES=$SLICE_CORES || return 1

    # Take the late ordering change into the closed slice and sign it off
    # Its detailed route is the longest step left, so it starts at once.
    ( step slice slice-order make slice-order &&
      step slice slice-order-views make slice-order-views &&
      step slice slice-order-signoff signoff run signoff/pwt_slice_eco.toml -j $SLICE_SIGNOFF_JOBS \
        --out build/signoff/pwt_slice_eco ) &
    local order_job=$!
    step slice slice-signoff spare signoff run signoff/pwt_slice.toml -j $SLICE_SIGNOFF_JOBS --out build/signoff/pwt_slice
    step slice slice-floorplan spare make slice-check-floorplan SLICE_CHECK_STAGE=6_final
    step slice slice-utilization spare make slice-utilization
    step slice slice-scan-shift spare make scan-shift-slice SCAN_SHIFT_NETLIST=$SLICE_FINAL
    wait $order_job
    return 0
}

# Wait for a step of another branch, and fail if it failed, or if that
# branch ended without running it
await() {
    local name=$1 branch=$2
    while [ ! -f $LOGS/$name.status ]; do
        if [ -f $LOGS/$branch.done ] && [ ! -f $LOGS/$name.status ]; then
            echo "signoff-all: $name never ran, so the steps after it stop"
            return 1
        fi
        sleep 30
    done
    grep -q pass $LOGS/$name.status || { echo "signoff-all: $name failed, so the steps after it stop"; return 1; }
}

# Top branch: synthesis beside the slice's tree, then placement, tree and
# routing against the slice's views from its global route, while the slice
# routes in detail. Those views carry the slice's built tree, so the top's
# tree is balanced to its latency, and their abstract covers the whole
# outline, which depends only on the frozen outline and pins. (The placed
# slice's old abstract followed its cells' extent, and a top routed against
# it shorted into the routed slices: signoff-top-3, 25 shorts.) GDS and the
# ECO rounds then take the closed slice's views.
top_branch() {
    local views="TOP_PHYS_VIEWS=build/slice/views_grt TOP_SLICE_LATENCY="
    step top top-synth low make top-synth TOP_CORES=$TOP_PLACE_CORES || return 1
    await slice-grt slice || return 1
    step top top-place low make top-replace TOP_CORES=$TOP_PLACE_CORES $views &&
    step top top-cts low make top-cts TOP_CORES=$TOP_PLACE_CORES $views &&
    step top top-route low make top-route TOP_CORES=$TOP_ROUTE_CORES $views || return 1
    await slice-eco slice || return 1
    step top top-gds low make top-gds TOP_CORES=$TOP_ROUTE_CORES &&
    step top top-eco low make top-eco TOP_CORES=$TOP_ROUTE_CORES || return 1

    # Sign off the top at once, beside the project's own scripts on both
    # closed levels
    # The scan shift is the longest of them, so it starts first, beside the rest.
    step top top-signoff spare signoff run signoff/pwt_top.toml -j $TOP_SIGNOFF_JOBS --out build/signoff/pwt_top &
    local signoff_job=$!
    step top top-scan-shift spare make scan-shift-top SCAN_TOP_NETLIST=$TOP_FINAL SCAN_TOP_SLICE=$SLICE_FINAL &
    local scan_job=$!
    step top top-floorplan spare make top-check-floorplan
    step top reset-rtl spare make reset-xcheck
    step top reset-gates spare make reset-xcheck RESET_XCHECK_SWAP="$TOP_FINAL $SLICE_FINAL"
    step top vt-share spare make vt-share VT_DATABASES="$SLICE_FINAL $TOP_FINAL"
    # Flat timing holds both levels' netlists and parasitics in six sessions
    # at once; beside the ordering ECO's slice route they overran the
    # machine's memory and the route was killed (make-signoff-6). It waits
    # for that step to end.
    while [ ! -f $LOGS/slice-order.status ] && [ ! -f $LOGS/slice.done ]; do sleep 30; done
    step top flat-timing make flat-timing
    step top clock-insertion make clock-insertion
    wait $scan_job
    wait $signoff_job
    return 0
}

# The top's ECO for the ordering change, on the changed slice's views, once
# the closed top and those views exist
top_order_branch() {
    await top-eco top || return 1
    await slice-order-views slice || return 1
    step top top-order make top-order TOP_CORES=$TOP_ROUTE_CORES || return 1
    step top top-order-signoff signoff run signoff/pwt_top_eco.toml -j $TOP_SIGNOFF_JOBS \
      --out build/signoff/pwt_top_eco &
    local signoff_job=$!
    # The project's own checks on the changed databases, beside that sign-off
    local order_flat="FLAT_WORK=build/flat_order FLAT_TOP_RESULTS=$TOP_ORDER_DIR \
      FLAT_SLICE_RESULTS=$SLICE_ORDER_DIR FLAT_TOP_TOML=signoff/pwt_top_eco.toml \
      FLAT_SLICE_SDC=build/eco/src/constraints/slice/margins.sdc"
    step top order-scan-shift make scan-shift-top SCAN_TOP_WORK=build/checks_order/scan_shift \
      SCAN_TOP_NETLIST=$TOP_ORDER_DIR/6_final.odb SCAN_TOP_SLICE=$SLICE_ORDER_DIR/6_final.odb &
    local scan_job=$!
    step top order-reset-gates make reset-xcheck CHECKS_WORK=build/checks_order \
      RESET_XCHECK_SWAP="$TOP_ORDER_DIR/6_final.odb $SLICE_ORDER_DIR/6_final.odb"
    step top order-vt-share make vt-share VT_DATABASES="$SLICE_ORDER_DIR/6_final.odb $TOP_ORDER_DIR/6_final.odb"
    step top order-flat-timing make flat-timing $order_flat
    step top order-clock-insertion make clock-insertion $order_flat
    wait $scan_job
    wait $signoff_job
    return 0
}

{ slice_branch; touch $LOGS/slice.done; } &
slice_job=$!
{ top_branch; touch $LOGS/top.done; } &
top_job=$!
top_order_branch &
top_order_job=$!
wait $slice_job
wait $top_job
wait $top_order_job

# A step that never ran counts as failed
for name in slice-signoff top-signoff slice-order-signoff top-order-signoff; do
    [ -f $LOGS/$name.status ] || { echo "signoff-all: $name never ran"; echo FAIL > $LOGS/$name.status; }
done

# Sum up every step
failures=$(grep -l FAIL $LOGS/*.status 2>/dev/null | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
passed=$(grep -l pass $LOGS/*.status 2>/dev/null | wc -l)
echo "signoff-all: wall time $((SECONDS - begin)) s; step times in $LOGS/times.csv"
echo "signoff-all: failed steps: ${failures:-none}"
echo "signoff-all: $passed passed"
[ -z "$failures" ] && for name in slice-signoff top-signoff slice-order-signoff top-order-signoff; do
    grep -q "^SIGNOFF PASS" $LOGS/$name.log || exit 1
done
