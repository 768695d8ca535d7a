#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mkdir -p build
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# A step runs one command into its own log and leaves its exit status beside
# it. Steps of one lane run in order, and the lanes run side by side.
step() {
    local name=$1
    shift
    local started=$SECONDS
    local status=0
    "$@" >"$log_dir/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - started))" >"$log_dir/$name.status"
    return "$status"
}

signoff_only() {
    signoff run "signoff/$1.toml" --only "$2" --out "$3"
}

eco1_function() {
    make eco1-sources && signoff_only moberly_rmc_eco1 lock,design,bench,coverage,mutants build/signoff/ci_eco1_function
}

grade900_function() {
    make grade900-sources && signoff_only moberly_rmc_900 lock,design,bench build/signoff/ci_grade900_function
}

grade900lp_function() {
    make grade900lp-sources \
        && signoff_only moberly_rmc_900lp lock,design,bench,coverage,mutants build/signoff/ci_grade900lp_function
}

# The spare-cell base has release 1.3's RTL, so its coverage and mutants are
# those of the low-power grade's lane.
spares_function() {
    make spares-sources && signoff_only moberly_rmc_900lp_spares lock,design,bench build/signoff/ci_spares_function
}

# Release 1.5's function: the restart patch and the counters' tests on the
# spare-cell base's sources, with coverage and mutants.
eco2_function() {
    make eco2-sources \
        && signoff_only moberly_rmc_900lp_eco2 lock,design,bench,coverage,mutants build/signoff/ci_eco2_function
}

# Release 2.1's function: 2.0's patched RTL and bench at 1.000 ns. The RTL
# is release 1.5's, so its coverage and mutants run in the eco2 lane.
fast_function() {
    make fast-sources && signoff_only moberly_rmc_1000lp_compact lock,design,bench build/signoff/ci_fast_function
}

# Release 2.2, the marker admission ECO on 2.1: its own RTL patch and bench
# case, with coverage and mutants. The faults run in the whole sign-off.
eco3_function() {
    make eco3-sources \
        && signoff_only moberly_rmc_1000lp_eco3 lock,design,bench,coverage,mutants build/signoff/ci_eco3_function
}

# Release 2.3, the reset entry ECO on 2.2: its own RTL patch and bench case,
# with coverage and mutants. The faults run in the whole sign-off.
eco4_function() {
    make eco4-sources \
        && signoff_only moberly_rmc_1000lp_eco4 lock,design,bench,coverage,mutants build/signoff/ci_eco4_function
}

# LANES
# Release 1.0's function, with coverage and mutants.
lane_function() {
    step function signoff_only moberly_rmc lock,design,bench,coverage,mutants build/signoff/ci_function
}

# Release 1.1's function. The saturation register is a patch on the 1.0 RTL
# and testbench, applied to a copy under build/. Coverage and mutants of the
# 900 MHz grade run here too, since its RTL is release 1.1's.
lane_eco1() {
    step eco1_function eco1_function
}

# Release 1.0's flow to global placement.
lane_flow() {
    step flow make place || return
    step equivalence make equivalence NETLIST=build/layout/place.v
    step early signoff run signoff/moberly_rmc.toml --early build/layout/place.def --out build/signoff/ci_early
    step floorplan make check-floorplan
}

# A grade (the 900 MHz grade, grade900, its low-power grade, grade900lp, or
# the spare-cell base, spares): its function checks, then its flow to
# detailed placement with equivalence of the placed netlist, the early
# sign-off and the floorplan check.
# $1: the grade's name in make targets, $2: its configuration, $3: its build folder.
lane_grade() {
    local grade=$1 config=$2 folder=$3
    step "${grade}_function" "${grade}_function"
    step "${grade}_flow" make "$grade-place" || return
    step "${grade}_equivalence" make "$grade-equivalence"
    step "${grade}_early" signoff run "signoff/$config.toml" --early "build/$folder/layout/place.def" \
        --out "build/signoff/ci_${grade}_early"
    step "${grade}_floorplan" make "$grade-check-floorplan"
}

# The spare-cell base adds the census of its spares on the placed layout,
# then the restart ECO's edit of that database: equivalence of the edited
# netlist with the patched RTL, a shift through the chains and the census
# with the used spares.
lane_spares() {
    lane_grade spares moberly_rmc_900lp_spares grade900lp_spares
    step spares_census make spares-census-placed
    step eco2_edit make eco2-edit-placed || return
    step eco2_equivalence make eco2-equivalence-placed
    step eco2_chains make eco2-scan-placed
    step eco2_census make eco2-census-placed
}

lane_eco2() {
    step eco2_function eco2_function
}

# Release 2.0 has release 1.5's RTL and bench, whose function checks run in
# the eco2 lane. Here its lock, its own flow to detailed placement with
# equivalence, the early sign-off, the floorplan check and the census.
lane_compact() {
    step compact_lock signoff_only moberly_rmc_900lp_compact lock build/signoff/ci_compact_lock
    step compact_flow make compact-place || return
    step compact_equivalence make compact-equivalence
    step compact_early signoff run signoff/moberly_rmc_900lp_compact.toml --early \
        build/grade900lp_compact/layout/place.def --out build/signoff/ci_compact_early
    step compact_floorplan make compact-check-floorplan
    step compact_census make compact-census-placed
}

# Release 2.1, the 1 GHz grade of 2.0: its lock, design and bench checks,
# then its own flow to detailed placement with equivalence, the early
# sign-off, the floorplan check with 2.1's targets and the census. Release
# 2.2's netlist change then runs on that placed database, with equivalence
# of the changed netlist with 2.2's RTL, the early sign-off and the census,
# and release 2.3's change on 2.2's changed database with the same steps.
lane_fast() {
    step fast_function fast_function
    step fast_flow make fast-place || return
    step fast_equivalence make fast-equivalence
    step fast_early signoff run signoff/moberly_rmc_1000lp_compact.toml --early \
        build/grade1000lp_compact/layout/place.def --out build/signoff/ci_fast_early
    step fast_floorplan make fast-check-floorplan
    step fast_census make fast-census-placed
    step eco3_patch make eco3-patch-placed || return
    step eco3_equivalence make eco3-equivalence-placed
    step eco3_early signoff run signoff/moberly_rmc_1000lp_eco3.toml --early \
        build/grade1000lp_eco3/placed_patch/1_patch.def --out build/signoff/ci_eco3_early
    step eco3_census make eco3-census-placed
    step eco4_patch make eco4-patch-placed || return
    step eco4_equivalence make eco4-equivalence-placed
    step eco4_early signoff run signoff/moberly_rmc_1000lp_eco4.toml --early \
        build/grade1000lp_eco4/placed_patch/1_patch.def --out build/signoff/ci_eco4_early
    step eco4_census make eco4-census-placed
}

lane_eco3() {
    step eco3_function eco3_function
}

lane_eco4() {
    step eco4_function eco4_function
}

started=$SECONDS
lane_function &
lane_eco1 &
lane_flow &
lane_grade grade900 moberly_rmc_900 grade900 &
lane_grade grade900lp moberly_rmc_900lp grade900lp &
lane_spares &
lane_eco2 &
lane_compact &
lane_fast &
lane_eco3 &
lane_eco4 &
wait

# RESULTS
steps="function eco1_function flow equivalence early floorplan
       grade900_function grade900_flow grade900_equivalence grade900_early grade900_floorplan
       grade900lp_function grade900lp_flow grade900lp_equivalence grade900lp_early grade900lp_floorplan
       spares_function spares_flow spares_equivalence spares_early spares_floorplan spares_census
       eco2_function eco2_edit eco2_equivalence eco2_chains eco2_census
       compact_lock compact_flow compact_equivalence compact_early compact_floorplan compact_census
       fast_function fast_flow fast_equivalence fast_early fast_floorplan fast_census
       eco3_function eco3_patch eco3_equivalence eco3_early eco3_census
       eco4_function eco4_patch eco4_equivalence eco4_early eco4_census"
passed=0
failed=0
failures=()
for name in $steps; do
    echo "=== $name"
    if [[ ! -f "$log_dir/$name.status" ]]; then
        echo "--- $name did not run"
        failed=$((failed + 1))
        failures+=("$name")
        continue
    fi
    read -r status seconds <"$log_dir/$name.status"
    if [[ "$status" -eq 0 ]]; then
        passed=$((passed + 1))
        echo "--- $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED with exit $status in $seconds s (last lines of $log_dir/$name.log)"
    fi
    tail -n 15 "$log_dir/$name.log"
done

echo
if [[ "$failed" -gt 0 ]]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[[ "$failed" -eq 0 ]]
