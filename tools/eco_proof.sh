#!/usr/bin/env bash
# Register-by-register proof between two netlists of the top
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: tools/eco_proof.sh KIT BANK_LIB GOLDEN.v CANDIDATE.v OUT"
  exit 2
fi
kit=$(readlink -f "$1")
bank_lib=$(readlink -f "$2")
golden=$3
candidate=$4
out=$5
threads=${THREADS:-4}

# Work in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in"
rm -f "$out"/{job.yaml,run.log,report.json,eqcheck.log,points.txt,drive.txt,witness.jsonl}
mkdir -p "$out/in"
cp "$golden" "$out/in/golden.v"
cp "$candidate" "$out/in/candidate.v"

# Declare the bank as a box from its timing view's pins
/usr/bin/python3 - "$bank_lib" "$out/in/boxes.v" <<'EOF'
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
widths = defaultdict(lambda: -1)
directions = {}
for name, direction in re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
    base, _, bit = name.partition("[")
    directions[base] = direction
    if bit:
        widths[base] = max(widths[base], int(bit.rstrip("]")))
    else:
        widths[base] = max(widths[base], -1)
lines = ["(* blackbox *)", f"module tsb_bank({', '.join(directions)});"]
for base, direction in directions.items():
    width = f"[{widths[base]}:0] " if widths[base] >= 0 else ""
    lines.append(f"  {direction} {width}{base};")
lines.append("endmodule")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

libraries=()
for vt in LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("$kit/lib/NLDM/asap7sc7p5t_$part")
  done
done
library_list=$(printf "'%s', " "${libraries[@]}")

# Pair the registers by name, which synthesis and layout keep
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/boxes.v']"
  echo "  - ['in/candidate.v', 'in/boxes.v']"
  echo "verilog_design1_top: 'tsb_top'"
  echo "verilog_design2_top: 'tsb_top'"
  echo "liberty_files: [${library_list%, }]"
  echo "registers: paired"
  echo "clock: ['clk', 'ring_clk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "max_reported_differences: 100000"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

echo "eco_proof: $candidate against $golden"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# Write what differs in the checker's own words as plain lists: the points, the nets that
# its diagnosis would drive from the golden's, and the start values of its witnesses
grep -o "Found difference for [A-Z]*: .* (index" run.log | sed 's/^Found difference for [A-Z]*: //; s/ (index$//' | sort -u > points.txt
/usr/bin/python3 - <<'EOF'
import json

report = json.load(open("report.json"))
diagnosis = report.get("diagnosis") or {}
with open("drive.txt", "w") as channel:
    for suspect in diagnosis.get("suspects", []):
        should = suspect.get("should_be", "")
        if should.startswith("the golden's "):
            channel.write(f"{suspect['net']} {should[len('the golden' + chr(39) + 's '):]}\n")
with open("witness.jsonl", "w") as channel:
    for failing in diagnosis.get("failing", []):
        channel.write(json.dumps(failing.get("leaves", {})) + "\n")
EOF
verdict=$(grep -o 'Verdict: [A-Z-]*' run.log | head -1)
echo "eco_proof: ${verdict:-no verdict} (exit $status), $(wc -l < points.txt) points differ, $(wc -l < drive.txt) nets to drive"
exit $status
