#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Equivalence of a layout netlist to the RTL
# ============================================================================
# usage: equiv.sh TOP NETLIST STAGES FOLDER PARAMETERS RTL...
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.

set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
folder=$(realpath -m "$4")
parameters=$5
shift 5
sources=("$@")

rm -rf "$folder"
mkdir -p "$folder/in"

libraries=$(echo 'source flow/lib/kit.tcl; puts [kit_liberty SS]' | tclsh)
lib_words=()
for library in $libraries; do
    lib_words+=(--lib "$library")
done
parameter_words=()
for parameter in $parameters; do
    parameter_words+=(-G "$parameter")
done

# ---- reference without the scan outputs ----
gatesyn ref --top "$top" "${lib_words[@]}" "${parameter_words[@]}" \
    --remove-port scan_out --findings "$folder/in/ref.findings" \
    -o "$folder/in/ref.v" "${sources[@]}"

# ---- netlist copy without the scan outputs ----
python3 tools/strip_ports.py "$netlist" "$top" scan_out > "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

# An x in the reference may take any value where the findings say that the
# RTL leaves one open.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - [in/ref.v, in/ref.v.boxes]"
    echo "  - [in/net.v, in/ref.v.boxes]"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(echo $libraries | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [core_clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"
    echo "hints: [in/stages]"
    echo "budget_wall_s: 3600"
    echo "threads: ${THREADS:-8}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
tail -n 3 run.txt
exit "${status:-0}"
