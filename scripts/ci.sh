#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Run one step, log it, and leave its verdict in a status file
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo passed > "build/ci/$name.status"
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        echo failed > "build/ci/$name.status"
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

# Run steps in order, stopping the group at the first failure
group() {
    local name
    for name in "$@"; do
        step "$name" ${STEPS[$name]}
        [ "$(cat "build/ci/$name.status")" = passed ] || return 0
    done
}

rm -rf build/ci
mkdir -p build/ci

declare -A STEPS=(
    [lock]="signoff lock"
    [top-function]="signoff run signoff/pwt_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-top-function"
    [slice-function]="signoff run signoff/pwt_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-slice-function"
    [eco-src]="make eco-src"
    [top-eco-function]="signoff run signoff/pwt_top_eco.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-top-eco-function"
    [slice-eco-function]="signoff run signoff/pwt_slice_eco.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-slice-eco-function"
    [floorplan-selftest]="make check-floorplan-selftest"
    [slice-place]="make slice-place"
    [slice-floorplan-rules]="make slice-check-floorplan"
    [slice-early]="make slice-early"
    [slice-layout]="signoff run signoff/pwt_slice.toml --only macros,grid -D slice_odb=build/slice/results/asap7/pwt_slice/base/3_place.odb --out build/ci/signoff-slice-layout"
    [top-synth]="make top-synth"
    [top-early]="make top-early-synth"
)
ORDER=(lock top-function slice-function eco-src top-eco-function slice-eco-function floorplan-selftest slice-place slice-floorplan-rules slice-early
       slice-layout top-synth top-early)

# Check the locked limits
group lock

# The released design is the ordering change: apply its patches, then run the
# same checks on the patched copy at both levels
eco_function() {
    group eco-src
    [ "$(cat build/ci/eco-src.status)" = passed ] || return 0
    group top-eco-function &
    group slice-eco-function &
    wait
}

# Run the bench and its checks on the RTL and on the patched copy at both
# levels, beside the slice flow through placement and the top's synthesis,
# which needs the slice's views
group top-function &
group slice-function &
eco_function &
group floorplan-selftest slice-place slice-floorplan-rules slice-early slice-layout top-synth top-early &
wait

# Count the verdicts, a step that never ran as a failure
passed=0
failed=0
failures=()
for name in "${ORDER[@]}"; do
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
