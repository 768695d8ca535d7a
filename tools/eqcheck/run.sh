#!/usr/bin/env bash
set -euo pipefail

usage="usage: run.sh WORK_DIR NETLIST STAGES_DIR LIBERTY..."
if [[ $# -lt 4 ]]; then
    echo "$usage" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${EQCHECK_RTL_DIR:-$root/rtl}
work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
libraries=("$@")
threads=${EQCHECK_THREADS:-4}
wall_seconds=${EQCHECK_WALL_SECONDS:-1800}

# WORKING FOLDER
# The checker refuses paths through links and inputs in its own folder. It
# runs in the real folder behind build/ with copies of its inputs in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/proved" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# SCAN
# Once the chains are stitched, scan_en is held low and the scan outputs are
# taken off both designs, since the RTL ties them low.
scan_options=()
constants=""
if grep -q 'SDF[HL]x' "$netlist"; then
    scan_options=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
    perl -0pe '
        s/(module\s+moberly_rmc\s*\((?:[^;])*?),\s*scan_out\b/$1/s;
        s/(module\s+moberly_rmc\s*\(\s*)scan_out\s*,/$1/s;
        s/\boutput\s+\[16:0\]\s*scan_out\s*;/wire [16:0] scan_out;/;
    ' "$netlist" > "$work/in/netlist.v"
    if grep -q 'output *\[16:0\] *scan_out' "$work/in/netlist.v"; then
        echo "eqcheck: could not take scan_out off $netlist" >&2
        exit 1
    fi
else
    cp "$netlist" "$work/in/netlist.v"
fi

# REFERENCE
gatesyn ref --top moberly_rmc $(printf -- '--lib %s ' "${libraries[@]}") \
    "${scan_options[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    "$rtl_dir"/*.sv > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log" >&2; exit 1; }

# JOB
# The reference writes the unused arm of an enable choice as an x constant,
# which needs no allowance. An x that the RTL leaves open, such as a read past
# the end of an array, can take any value in the netlist. The check then lets
# the netlist choose it.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | grep -v '^x Const '; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves the values above open, checking with golden_x: dont_care" >&2
fi
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: moberly_rmc
verilog_design2_top: moberly_rmc
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, cfg_clk]
control_rule: off
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 16
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
EOF

# CHECK
# Only exit 0 is a proof. Exit 2 means no answer, which can hide a real fault.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
    echo "eqcheck: exit $status, $netlist is not proved equal to the RTL" >&2
    exit "$status"
fi
echo "$netlist" > proved
