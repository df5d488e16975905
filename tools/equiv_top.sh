#!/usr/bin/env bash
# ============================================================================
# equiv_top.sh : eqcheck of the routed top against its RTL
# ============================================================================
# usage: equiv_top.sh FOLDER TOP NETLIST RTL_FOLDER LIBERTY...
set -euo pipefail
trap 'echo "equiv_top: FAIL, a step stopped"; exit 2' ERR

if [ $# -lt 5 ]; then
  echo "usage: $0 FOLDER TOP NETLIST RTL_FOLDER LIBERTY..." >&2
  exit 2
fi

folder=$1
top=$2
netlist=$3
rtl=$4
shift 4
libraries=("$@")

threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET:-1800}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
netlist=$(realpath "$netlist")
rtl=$(realpath "$rtl")
for input in "$netlist" "$rtl/$top.sv" "${libraries[@]}"; do
  [ -f "$input" ] || { echo "equiv_top: FAIL, no file $input"; exit 2; }
done
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log" "$folder/run.log"
mkdir -p "$folder/in"

# ----------------------------------------------------------------------------
# reference
# ----------------------------------------------------------------------------
# The partition is a hardened block, taken as its pins. The SRAMs are cells
# of their own liberty without functions, so they stay boxes as well.
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$(realpath "$library")")
done

gatesyn ref --threads "$threads" --top "$top" "${library_options[@]}" --blackbox xbf_part \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" -y "$rtl" "$rtl/$top.sv" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; echo "equiv_top: FAIL, no reference"; exit 2; }

# ----------------------------------------------------------------------------
# layout netlist
# ----------------------------------------------------------------------------
# Spare cells whose outputs are all open go. A spare that an ECO wired in
# drives a net and stays, as do the tie cells.
#
# The top's own chains end at scan_out[3:0], which the RTL ties low, so those
# four ports are tied low in the copy too. The partitions' chain outputs
# (scan_out[19:4]) are still compared.
python3 - "$netlist" "$folder/in/net.v" "$folder/spares.txt" "${libraries[@]}" <<'SCRIPT' || exit 2
import re
import sys

netlist_path, out_path, record_path = sys.argv[1:4]

outputs = {}
for path in sys.argv[4:]:
    cell = pin = None
    for match in re.finditer(r'\b(cell|pin|direction)\s*(?:\(\s*"?(\w+)"?\s*\)|:\s*"?(\w+)"?)', open(path).read()):
        kind = match.group(1)
        if kind == "cell":
            cell = match.group(2)
            outputs.setdefault(cell, set())
        elif kind == "pin":
            pin = match.group(2)
        elif match.group(3) == "output":
            outputs[cell].add(pin)

text = open(netlist_path).read()
instance = re.compile(r"^ *(\w+) +(spare_\w+) +\((.*?)\);\n", re.M | re.S)
removed = []
kept = []

def strip_spare(match):
    cell, name, body = match.groups()
    if cell not in outputs:
        sys.exit(f"equiv_top: FAIL, no liberty cell {cell} for {name}")
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    driven = [pin for pin in outputs[cell] if pins.get(pin)]
    if driven or cell.endswith("__conb_1"):
        kept.append((name, cell, "tie" if cell.endswith("__conb_1") else "used"))
        return match.group(0)
    removed.append((name, cell, "open"))
    return ""

text = instance.sub(strip_spare, text)

own_chains = 4
for bit in range(own_chains):
    text, count = re.subn(rf"\(scan_out\[{bit}\]\)", f"(top_chain_end_{bit})", text)
    if count != 1:
        sys.exit(f"equiv_top: FAIL, scan_out[{bit}] has {count} drivers, not one")
wires = re.search(r"^ *wire ", text, re.M).start()
ends = "".join(f" wire top_chain_end_{bit};\n" for bit in range(own_chains))
text = text[:wires] + ends + text[wires:]
end = re.search(r"^endmodule", text, re.M).start()
text = text[:end] + f" assign scan_out[{own_chains - 1}:0] = {own_chains}'b0;\n" + text[end:]

open(out_path, "w").write(text)
with open(record_path, "w") as record:
    for name, cell, state in sorted(kept + removed):
        record.write(f"{state:5} {name} {cell}\n")
used = sum(1 for entry in kept if entry[2] == "used")
ties = len(kept) - used
print(f"spares: {len(removed)} open removed, {used} used kept, {ties} tie cells kept")
SCRIPT

# ----------------------------------------------------------------------------
# job
# ----------------------------------------------------------------------------
# Two clocks, so the control rule is off and glitches and crossings between
# clk and axi_clk go unchecked here. The reset is held for 8 ticks, the
# shorter minimum of the two in the specification, section 6.3.
liberty_list=""
for library in "${libraries[@]}"; do
  liberty_list+="${liberty_list:+, }'$(realpath "$library")'"
done

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_clk']
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 8
clock_gates: as_enables
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------
# The timeout stands behind the tool's own budget. Exit 1 is a difference,
# any other failure is no answer.
cd "$folder"
start=$(date +%s)
status=0
timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "equiv_top: eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -m1 "Verdict:" run.log | sed 's/^.*Verdict: /verdict: /' | cut -c1-300 || true

verdict=0
python3 - "$status" <<'SCRIPT' || verdict=$?
import json
import sys

status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print("equiv_top: FAIL, no report")
    sys.exit(2)

points = report["designs"][0]["compare_points"]
comparison = report["comparison"]
counted = report["counted"]
undecided = 0
for design in report["designs"]:
    design_points = design["compare_points"]
    undecided += sum(design_points.get(key, 0) for key in ("open", "agreed_open", "broken", "one_sided"))
    undecided += sum(design_points.get("skipped", {}).values())
print(f"points: {comparison.get('compare_points_compared')} of {points.get('collected')} compared, "
      f"{undecided} open, broken or one-sided, {comparison.get('differences_found')} differences; "
      f"{counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} box pins")
for difference in comparison.get("differences", []):
    print(f"difference: {difference.get('golden')} of the RTL against {difference.get('candidate')} "
          f"of the netlist, frame {difference.get('frames')}")

whole = comparison.get("compare_points_compared") == points.get("collected")
if status == 0 and report["verdict"] == "EQUIVALENT" and undecided == 0 and whole:
    print("equiv_top: PASS")
    sys.exit(0)
if status == 1 and report["verdict"] != "EQUIVALENT":
    print("equiv_top: FAIL, not equivalent")
    sys.exit(1)
print(f"equiv_top: FAIL, no full proof (verdict {report['verdict']}, {report.get('why', '')})")
sys.exit(2)
SCRIPT
exit $verdict
