#!/bin/bash
# Proofs for the top's surviving mutants 21 (shift clamp) and 24 (fill pair register)
set -uo pipefail
: "${SYNTH_LIBS:?libraries of the lane, set by tools/proofs.mk}"
: "${SYNTH_DONT_USE:?cells barred from synthesis, set by tools/proofs.mk}"

root=$(realpath "$(dirname "$0")/..")
mkdir -p "${1:-build/proofs}"
out=$(realpath "${1:-build/proofs}")
threads=4
summary=$out/summary.txt
unexpected=0
: > "$summary"

# Copy of the RTL with one line changed, which must hold the old text exactly once
mutate() {
    local folder=$1 file=$2 line=$3 old=$4 new=$5
    rm -rf "$folder"
    mkdir -p "$folder"
    cp "$root"/rtl/*.sv "$folder"/
    python3 - "$folder/$file" "$line" "$old" "$new" <<'EDIT' || exit 1
import sys
path, number, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).readlines()
if lines[number - 1].count(old) != 1:
    sys.exit(f"mutate: line {number} of {path} does not hold {old!r} once")
lines[number - 1] = lines[number - 1].replace(old, new)
open(path, "w").writelines(lines)
EDIT
    { echo "== mutated copy ${folder#"$out"/}"; diff "$root/rtl/$file" "$folder/$file"; echo; } >> "$summary"
}

# One step in its folder: command, exit status against the expected one, wall time and the log's tail
step() {
    local title=$1 expected=$2 folder=$3 log=$4
    shift 4
    local start status=0 seconds verdict command
    start=$(date +%s.%N)
    (cd "$folder" && "$@") > "$folder/$log" 2>&1 || status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
    verdict="as expected"
    if [ "$status" != "$expected" ]; then
        verdict="NOT AS EXPECTED, $expected was"
        unexpected=1
    fi
    command="$*"
    command=${command//"$SYNTH_LIBS"/\$SYNTH_LIBS}
    command=${command//"$SYNTH_DONT_USE"/\$SYNTH_DONT_USE}
    command=${command//"$out"/build/proofs}
    command=${command//"$root"\//}
    command=${command//"$lib_folder"/LIBS}
    {
        echo "== $title"
        echo "in: ${folder#"$out"/}"
        echo "command: $command"
        echo "exit $status ($verdict), $seconds s"
        tail -n 4 "$folder/$log" | cut -c1-600
        echo
    } >> "$summary"
}

lib_folder=$(dirname "$(realpath "${SYNTH_LIBS%% *}")")
lib_flags=$(for lib in $SYNTH_LIBS; do printf -- "--lib %s " "$(realpath "$lib")"; done)
lib_list=$(for lib in $SYNTH_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
lane_files="gce_pkg.sv gce_bf16_round.sv gce_bin_index.sv gce_clock_gate.sv gce_fp32_add.sv gce_lane.sv
    gce_lane_histogram.sv gce_lane_residual.sv gce_sram_chunk.sv gce_sram_residual.sv"

# Job of the equivalence checker: job FILE GOLDEN CANDIDATE TOP KEY-LINES..
job() {
    local file=$1 golden=$2 candidate=$3 top=$4
    local name
    name=$(basename "$file" .yaml)
    shift 4
    {
        echo "input_paths:"
        echo "  - ['inputs/$golden', 'inputs/$golden.boxes']"
        echo "  - ['inputs/$candidate', 'inputs/$golden.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${lib_list%, }]"
        echo "coarse_cells: true"
        echo "golden_x: free"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: 600"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
        printf '%s\n' "$@"
    } > "$file"
}

# Synthesis of a mutated copy as the flow does it: synthesize TOP SDC FOLDER FILES..
synthesize() {
    local top=$1 sdc=$2 folder=$3
    shift 3
    mkdir -p "$folder/synth"
    step "synthesis of the mutated $top" 0 "$folder" synth.out \
        env SYNTH_TOP="$top" SYNTH_RTL="$*" SYNTH_SDC="$sdc" SYNTH_LIBS="$SYNTH_LIBS" SYNTH_OUT="$folder/synth" \
        SYNTH_THREADS=$threads SYNTH_DONT_USE="$SYNTH_DONT_USE" gatesyn "$root/tools/synth.tcl"
}

# ---------------------------------------------------------------- mutant 21, gce_fp32_add

unit=$out/fp32_add
rm -rf "$unit"
mkdir -p "$unit/eqcheck/inputs"
cp -r "$root/rtl" "$unit/frozen"
mutate "$unit/mutant" gce_fp32_add.sv 76 "? 5'd31 :" "? 5'd30 :"

# A clamp of 25 moves the hidden bit into the aligned operand, so the miter has to fail on it
mutate "$unit/control" gce_fp32_add.sv 76 "? 5'd31 :" "? 5'd25 :"

echo "create_clock -name clk -period 943 [get_ports clk]" > "$unit/clock.sdc"
synthesize gce_fp32_add "$unit/clock.sdc" "$unit" "$unit/mutant/gce_fp32_add.sv"
cp "$unit/synth/synth.v" "$unit/eqcheck/inputs/mutant_netlist.v"
for side in frozen mutant; do
    step "reference of the $side gce_fp32_add" 0 "$unit/eqcheck" "ref_$side.out" \
        gatesyn ref --top gce_fp32_add --threads $threads -o "inputs/$side.v" --findings "inputs/$side.findings" \
        "$unit/$side/gce_fp32_add.sv"
done

job "$unit/eqcheck/synthesis.yaml" mutant.v mutant_netlist.v gce_fp32_add "mode: replace" "hints: ['$unit/synth/stages']"
step "checker: mutated RTL against its netlist" 0 "$unit/eqcheck" synthesis.out eqcheck --config synthesis.yaml

job "$unit/eqcheck/paired.yaml" frozen.v mutant_netlist.v gce_fp32_add "registers: paired"
step "checker: frozen RTL against the mutated netlist, registers paired" 2 "$unit/eqcheck" paired.out \
    eqcheck --config paired.yaml

job "$unit/eqcheck/settled.yaml" frozen.v mutant_netlist.v gce_fp32_add "registers: free" "mode: settled"
step "checker: the same, registers free, alike after four edges" 2 "$unit/eqcheck" settled.out \
    eqcheck --config settled.yaml

job "$unit/eqcheck/replace.yaml" frozen.v mutant_netlist.v gce_fp32_add "mode: replace"
step "checker: the same, every power-up of the mutant one of the frozen" 2 "$unit/eqcheck" replace.out \
    eqcheck --config replace.yaml

cp "$root/tools/proofs/fp32_add.sby" "$unit/"
step "induction: frozen and mutated gce_fp32_add alike from the third edge" 0 "$unit" induction_clamp.out \
    sby -f --prefix induction fp32_add.sby clamp
step "induction: the same with a clamp of 25, which must fail" 0 "$unit" induction_control.out \
    sby -f --prefix induction fp32_add.sby control

# ---------------------------------------------------------------- mutant 24, gce_lane

unit=$out/lane
rm -rf "$unit"
mkdir -p "$unit/eqcheck/inputs" "$unit/induction"
cp -r "$root/rtl" "$unit/frozen"
mutate "$unit/mutant" gce_lane.sv 132 "!fill_slot[0]" "1'b1"

synthesize gce_lane "$root/constraints/gce_lane_func.sdc" "$unit" $(for file in $lane_files; do echo "$unit/mutant/$file"; done)
cp "$unit/synth/synth.v" "$unit/eqcheck/inputs/mutant_netlist.v"
for side in frozen mutant; do
    # shellcheck disable=SC2086
    step "reference of the $side gce_lane" 0 "$unit/eqcheck" "ref_$side.out" \
        gatesyn ref --top gce_lane --threads $threads $lib_flags -o "inputs/$side.v" --findings "inputs/$side.findings" \
        $(for file in $lane_files; do echo "$unit/$side/$file"; done)
done

job "$unit/eqcheck/synthesis.yaml" mutant.v mutant_netlist.v gce_lane "mode: replace" "constants: {scan_en: 0}" \
    "hints: ['$unit/synth/stages']"
step "checker: mutated RTL against its netlist" 0 "$unit/eqcheck" synthesis.out eqcheck --config synthesis.yaml

job "$unit/eqcheck/paired.yaml" frozen.v mutant_netlist.v gce_lane "registers: paired" "constants: {scan_en: 0}"
step "checker: frozen RTL against the mutated netlist, registers paired" 1 "$unit/eqcheck" paired.out \
    eqcheck --config paired.yaml

job "$unit/eqcheck/reset.yaml" frozen.v mutant_netlist.v gce_lane "mode: reset" "reset: {reset: 1}" "reset_cycles: 2" \
    "constants: {scan_en: 0}" "trace_vcd: 'reset.vcd'"
step "checker: the same, registers free, both after a reset" 1 "$unit/eqcheck" reset.out eqcheck --config reset.yaml

for side in frozen mutant; do
    step "cut of the $side lane at its registers" 0 "$unit/induction" "cut_$side.out" \
        env CUT_RTL="$unit/$side" CUT_SIM="$root/sim" CUT_NAME="gce_lane_${side}_cut" CUT_OUT="${side}_cut.il" \
        yosys -q -l "cut_$side.log" -c "$root/tools/proofs/lane_cut.tcl"
done
step "miter of the two cuts" 0 "$unit/induction" miter.out python3 "$root/tools/proofs/lane_miter.py" frozen_cut.il miter.sv

cp "$root/tools/proofs/lane_fill.sby" "$unit/induction/"
step "induction: the lanes alike under the fill rule" 0 "$unit/induction" rule.out sby -f lane_fill.sby rule
step "induction: the same without the rule, which must fail" 0 "$unit/induction" free.out sby -f lane_fill.sby free
step "cover: the fill pair registers differ under the rule" 0 "$unit/induction" reach.out sby -f lane_fill.sby reach

cat "$summary"
exit $unexpected
