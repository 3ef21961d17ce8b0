#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
}

rm -rf build/ci
mkdir -p build/ci

# Check the locked limits
step lock signoff lock

# Run the bench and its checks on the RTL
step top-function signoff run signoff/pwt_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-top-function
step slice-function signoff run signoff/pwt_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-slice-function

# Check the floorplan rules on a bad input
step floorplan-selftest make check-floorplan-selftest

# Place the slice and hold it to its rules, its macros and its supplies
step slice-place make slice-place
step slice-floorplan-rules make slice-check-floorplan
step slice-early make slice-early
step slice-layout signoff run signoff/pwt_slice.toml --only macros,grid -D slice_odb=build/slice/results/asap7/pwt_slice/base/3_place.odb --out build/ci/signoff-slice-layout

# Synthesize the top and check its constraints
step top-synth make top-synth
step top-early make top-early-synth

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
