#!/bin/bash
# Proves a placed netlist equal to the RTL in functional mode, scan_en held at 0
set -euo pipefail
top=$1 rtl=$2 netlist=$3 libs=$4 folder=$5

# eqcheck refuses inputs in its working folder and paths through links
mkdir -p "$folder/inputs"
folder=$(realpath "$folder")
rtl_paths=$(for file in $rtl; do realpath "$file"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
lib_flags=$(for lib in $libs; do printf -- "--lib %s " "$(realpath "$lib")"; done)

# The RTL ties scan_out low and the chains drive it, so both sides lose the port
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$folder/inputs/ref.findings" \
    -o "$folder/inputs/ref.v" $rtl_paths > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }
python3 "$(dirname "$0")/drop_output.py" scan_out < "$netlist" > "$folder/inputs/netlist.v"

stages=$(realpath "$(dirname "$netlist")")/synth/stages
hints=""
[ -d "$stages" ] && hints="hints: ['$stages']"

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 1200
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
