#!/usr/bin/env bash
# Netlist against RTL equivalence
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/equiv.sh DESIGN_JSON KIT NETLIST STAGES OUT [BLACK_BOX...]"
  exit 2
fi
design=$1
kit=$(readlink -f "$2")
netlist=$3
stages=$4
out=$5
shift 5
boxes=("$@")
threads=${THREADS:-4}
start=$SECONDS

# Report a step that stops the script, because that fails the check as well
trap 'echo "equiv: FAIL: a step stopped at line $LINENO before the verdict"' ERR

read_design() {
  /usr/bin/python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
top=$(read_design 'd["top"]')
sources=$(read_design '" ".join(d["files"])')
clocks=$(read_design '", ".join(repr(c["port"]) for c in d["clocks"])')
clock_count=$(read_design 'len(d["clocks"])')
for source in $sources; do
  if [ ! -f "$source" ]; then
    echo "equiv: FAIL: $source is missing"
    exit 1
  fi
done
if [ ! -s "$netlist" ] || [ ! -d "$stages" ]; then
  echo "equiv: FAIL: netlist $netlist or stages $stages is missing"
  exit 1
fi

# Work in the real folder, with every input one folder below, as the checker asks
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/ref" "$out/net"
rm -f "$out/job.yaml" "$out/run.log" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/ref" "$out/net"
cp -r "$stages" "$out/net/stages"

# Copy the netlist without its physical-only cells, and without the scan outputs where the chains are stitched
echo "equiv: preparing $netlist"
/usr/bin/python3 - "$netlist" "$out/net/$top.v" "$top" > "$out/net/prepare.txt" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()

# Drop fillers, taps and decaps, which have no pins in the layout's netlist
physical = re.compile(r'^[ \t]*((?:FILLER|TAPCELL|DECAP)\w*)[ \t]+(\S+)[ \t]*\(([^;]*)\);[ \t]*\n', re.M)
dropped = {}
for match in physical.finditer(text):
    if match.group(3).strip():
        sys.exit(f"physical-only cell {match.group(2)} ({match.group(1)}) has connections")
    dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
text = physical.sub('', text)
for master, count in sorted(dropped.items()):
    print(f"dropped {count} {master}")

# A scan flop is only placed by the layout flow, and its chains are stitched there
scan_flops = len(re.findall(r'^[ \t]*SDF\w+[ \t]+\S+[ \t]*\(', text, re.M))
print(f"scan flops {scan_flops}")
if scan_flops:
    header = re.search(r'^module[ \t]+' + re.escape(top) + r'[ \t]*\(([^;]*)\)[ \t]*;', text, re.M)
    if header is None:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(',')]
    outputs = [port for port in ports if port.startswith('scan_out')]
    if not outputs:
        sys.exit(f"module {top} has scan flops and no scan_out port")
    kept = ',\n    '.join(port for port in ports if port not in outputs)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in outputs:
        declaration = re.compile(r'^([ \t]*)output\b([^;]*\b' + re.escape(port) + r')[ \t]*;', re.M)
        text, count = declaration.subn(r'\1wire\2;', text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
        print(f"removed port {port}")
open(target, 'w').write(text)
EOF
cat "$out/net/prepare.txt"
removed_ports=$(awk '$1 == "removed" {print $3}' "$out/net/prepare.txt")

# Read the slow corner's LVT and SLVT libraries and the SRAM
libraries=()
for vt in LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("$kit/lib/NLDM/asap7sc7p5t_$part")
  done
done
libraries+=("$kit/lib/NLDM/fakeram7_64x28.lib")

# Write the reference, without the ports that the netlist lost
echo "equiv: writing the reference of $top"
ref_words=(--top "$top" -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" --threads "$threads")
for library in "${libraries[@]}"; do
  ref_words+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  ref_words+=(--blackbox "$box")
done
for port in $removed_ports; do
  ref_words+=(--remove-port "$port")
done
if ! gatesyn ref "${ref_words[@]}" $sources 2> "$out/ref/ref.log"; then
  tail -5 "$out/ref/ref.log"
  echo "equiv: FAIL: the reference of $top was not written"
  exit 1
fi

# Let an x of the reference take any value where the RTL leaves one, and stop at z or a refused reference
golden_x=free
if grep -Eq '^(z|stop)\b' "$out/ref/findings.txt"; then
  echo "equiv: FAIL: the reference holds z or was refused:"
  grep -E '^(z|stop)\b' "$out/ref/findings.txt" | head -20
  exit 1
fi
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$out/ref/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values free, so the check takes them as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$out/ref/findings.txt" | head -20
fi

# Write the job
library_list=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
  echo "  - ['net/$top.v', 'ref/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${library_list%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['net/stages']"
  if [ "$clock_count" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  if [ -n "${EQUIV_JOB_LINES:-}" ]; then
    printf '%s\n' "$EQUIV_JOB_LINES"
  fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

# Prove it; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL of $top"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
elapsed=$((SECONDS - start))
if [ $status -eq 0 ]; then
  grep -o 'Verdict: .*' run.log | head -1
  echo "equiv: PASS $top in $elapsed s"
  exit 0
fi
grep -E 'Found difference|Verdict' run.log | head -5 || tail -5 run.log
if [ $status -eq 1 ]; then
  echo "equiv: FAIL $top: the netlist differs from the RTL ($elapsed s)"
else
  echo "equiv: FAIL $top: no verdict, exit $status ($elapsed s)"
fi
exit 1
