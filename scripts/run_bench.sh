#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
design=${DESIGN_JSON:-design.json}
mkdir -p "$build"

bench_files=(tb/rmc_ref_model.sv tb/rmc_stimulus.sv tb/moberly_rmc_tb.sv)
runs=(
    "+test=workload"
    "+test=coder"
    "+test=refit"
    "+test=marker"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=backpressure"
    "+test=init"
    "+test=registers"
    "+test=resets"
    "+test=burst"
)

# SOURCES
if [ -f "$design" ]; then
    mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design")
    mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
    period_ns=$(python3 -c '
import json, sys
clocks = json.load(open(sys.argv[1]))["clocks"]
print(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))' "$design")
    for model in tb/models/*.sv; do
        case " ${sources[*]} " in
            *" $model "*) ;;
            *) sources=("$model" "${sources[@]}") ;;
        esac
    done
else
    sources=(rtl/*.sv tb/models/*.sv "${bench_files[@]}")
    period_ns=1.25
fi

# REFERENCE MODEL ALONE
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --Mdir "$build/model_obj" --top-module rmc_ref_model_tb -o model_tb \
    tb/rmc_ref_model.sv tb/rmc_ref_model_tb.sv > "$build/model_build.log" 2>&1
"$build/model_obj/model_tb" > "$build/model.log" 2>&1 || true
failed=0
model_verdict=$(grep -h "^MODEL" "$build/model.log" || echo "MODEL FAIL (no verdict, see $build/model.log)")
echo "$model_verdict"
[ "$model_verdict" = "MODEL PASS" ] || failed=1

# BENCH
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --Mdir "$build/obj" --top-module moberly_rmc_tb -o moberly_rmc_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/$name.log"
    start=$(date +%s.%N)
    "$build/obj/moberly_rmc_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own report follows the bench's last line.
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    case "$verdict" in
        "BENCH PASS") ;;
        "BENCH FAIL") failed=1 ;;
        *) verdict="BENCH FAIL (no verdict, see $log)"; failed=1 ;;
    esac
    printf '%-28s %-40s %6.1f s\n' "$name" "$verdict" "$seconds"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
