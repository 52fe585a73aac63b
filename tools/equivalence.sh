#!/bin/bash
set -euo pipefail
folder=$1 netlist=$2 hints=$3 lanes=$4 threads=$5
shift 5
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with the inputs one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

libs=()
for vt in LVT RVT SLVT; do
    for lib in "$kit"/asap7sc7p5t_{SEQ,AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib*; do
        [[ $lib == *_250407.* ]] || libs+=("$lib")
    done
done
libs+=("$kit/fakeram7_128x64.lib" "$kit/fakeram7_64x256.lib")

# REFERENCE AND NETLIST WITHOUT SCAN OUTPUTS
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top tse "${lib_args[@]}" -G "LANES=$lanes" --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }
python3 - "$netlist" "$folder/in/tse.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
cp -r "$hints" "$folder/in/hints"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/tse.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'tse'"
    echo "verilog_design2_top: 'tse'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']"
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck exit $status: the placed netlist is not proved equal to the RTL."
    exit 1
fi
