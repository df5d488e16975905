#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# usage: equiv.sh FOLDER TOP NETLIST HINTS LIBERTY RTL_FOLDER
set -euo pipefail

folder=$1
top=$2
netlist=$3
hints=$4
liberty=$5
rtl=$6

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
netlist=$(realpath "$netlist")
hints=$(realpath "$hints")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# reference without the scan outputs, which the RTL ties low
gatesyn ref --threads 8 --top "$top" --lib "$liberty" --remove-port scan_out \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" -y "$rtl" "$rtl/$top.sv" \
  > "$folder/ref.log" 2>&1
touch "$folder/in/ref.v.boxes"

# layout netlist with the scan outputs turned into inner wires, and without
# the spare cells, which drive nothing
python3 - "$netlist" "$folder/in/net.v" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(");") + 2
head = text[:end]
ports = [port.strip() for port in head[head.index("(") + 1:-2].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out") + ");"
body = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
body = re.sub(r"^ *\w+ spare_\w+ \(.*?\);\n", "", body, flags=re.M | re.S)
open(sys.argv[2], "w").write(head + body)
SCRIPT
cp -r "$hints" "$folder/in/hints"

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 3
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log

# exit 1 only for a proven difference, 2 for a run without a verdict
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2> /dev/null || echo none)
if [ "$status" -eq 0 ] && [ "$verdict" = EQUIVALENT ]; then
  echo "equiv: PASS"
  exit 0
fi
if [ "$status" -eq 1 ] && [ "$verdict" = NOT-EQUIVALENT ]; then
  echo "equiv: FAIL, not equivalent"
  exit 1
fi
echo "equiv: FAIL, no proof (exit $status, verdict $verdict)"
exit 2
