#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mkdir -p build
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED (last lines of $log_dir/$name.log)"
    fi
    tail -n 15 "$log_dir/$name.log"
}

signoff_only() {
    signoff run "signoff/$1.toml" --only "$2" --out "$3"
}

eco1_function() {
    make eco1-sources && signoff_only moberly_rmc_eco1 lock,design,bench,coverage,mutants build/signoff/ci_eco1_function
}

# FUNCTION
step function signoff_only moberly_rmc lock,design,bench,coverage,mutants build/signoff/ci_function

# FUNCTION OF RELEASE 1.1
# The saturation register is a patch on the 1.0 RTL and testbench, applied to
# a copy under build/.
step eco1_function eco1_function

# FLOW TO GLOBAL PLACEMENT
step flow make place
step equivalence make equivalence NETLIST=build/layout/place.v
step early signoff run signoff/moberly_rmc.toml --early build/layout/place.def --out build/signoff/ci_early
step floorplan make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
