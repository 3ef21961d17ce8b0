#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "signoff-all: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/signoff-all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff-all: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff-all: step $name FAILED in $((SECONDS - start)) s; last lines of build/signoff-all/$name.log:"
        tail -n 20 "build/signoff-all/$name.log"
    fi
    grep -h "^SIGNOFF \|PASS$\|FAIL$" "build/signoff-all/$name.log" | tail -n 3
}

# Stop at a failed build step, because every later step reads its results
build() {
    step "$@"
    if [ "${failures[*]:-}" != "" ] && [ "${failures[-1]}" = "$1" ]; then
        echo "signoff-all: stopped after the failed build step $1"
        echo "signoff-all: $passed passed, $failed failed"
        exit 1
    fi
}

mkdir -p build/signoff-all

# Build the slice to GDS and write its views
build slice-gds make slice-gds

# Sign off the slice, then hold it to its own scripts
step slice-signoff signoff run signoff/pwt_slice.toml --out build/signoff/pwt_slice
step slice-floorplan make slice-check-floorplan SLICE_CHECK_STAGE=6_final
step slice-utilization make slice-utilization
step slice-scan-shift make scan-shift-slice SCAN_SHIFT_NETLIST=build/slice/results/asap7/pwt_slice/base/6_final.odb

# Build the top against the routed slice's views, to GDS
build top-synth make top-synth
build top-place make top-replace
build top-cts make top-cts
build top-route make top-route
build top-gds make top-gds

# Sign off the top, then hold it to its own scripts
step top-signoff signoff run signoff/pwt_top.toml --out build/signoff/pwt_top
step top-floorplan make top-check-floorplan
step top-scan-shift make scan-shift-top
step reset-rtl make reset-xcheck
step reset-gates make reset-xcheck RESET_XCHECK_SWAP="build/top/results/asap7/pwt_top/base/6_final.odb build/slice/results/asap7/pwt_slice/base/6_final.odb"
step vt-share make vt-share VT_DATABASES="build/slice/results/asap7/pwt_slice/base/6_final.odb build/top/results/asap7/pwt_top/base/6_final.odb"

# Time both levels flat, and measure the clock from the corner pin
step flat-timing make flat-timing
step clock-insertion make clock-insertion

echo "signoff-all: failed steps: ${failures[*]:-none}"
echo "signoff-all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
