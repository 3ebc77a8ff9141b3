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

read_design() {
  /usr/bin/python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
top=$(read_design 'd["top"]')
sources=$(read_design '" ".join(d["files"])')
clocks=$(read_design '", ".join(repr(c["port"]) for c in d["clocks"])')
clock_count=$(read_design 'len(d["clocks"])')

# Work in the real folder, with every input one folder below, as the checker asks
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/ref" "$out/net"
mkdir -p "$out/ref" "$out/net"
cp "$netlist" "$out/net/$top.v"
cp -r "$stages" "$out/net/stages"

# Read the slow corner's LVT and SLVT libraries and the SRAM
libraries=()
for vt in LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=("$kit/lib/NLDM/asap7sc7p5t_$part")
  done
done
libraries+=("$kit/lib/NLDM/fakeram7_64x28.lib")

# Write the reference
echo "equiv: writing the reference of $top"
ref_words=(--top "$top" -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" --threads "$threads")
for library in "${libraries[@]}"; do
  ref_words+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  ref_words+=(--blackbox "$box")
done
gatesyn ref "${ref_words[@]}" $sources 2> "$out/ref/ref.log"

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
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

# Prove it; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL of $top"
cd "$out"
if eqcheck --config job.yaml > run.log 2>&1; then
  grep -o 'Verdict: .*' run.log | head -1
  echo "equiv: PASS $top"
else
  status=$?
  tail -5 run.log
  echo "equiv: FAIL $top (exit $status)"
  exit 1
fi
