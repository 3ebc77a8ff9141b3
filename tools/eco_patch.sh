#!/usr/bin/env bash
# Functional patch of the routed top, proved register by register
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: tools/eco_patch.sh KIT BANK_LIB ROUTED.v PATCHED_SYNTH.v OUT"
  exit 2
fi
kit=$1
bank_lib=$2
routed=$3
patched=$4
out=$5
rounds=3
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -rf "$out"/proof_* "$out"/points.txt "$out"/drive.txt "$out"/witness.jsonl "$out"/strict.txt "$out"/patch.txt

libraries=()
for vt in LVT SLVT; do
  for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libraries+=(--lib "$kit/lib/NLDM/asap7sc7p5t_$part")
  done
done
cones=(/usr/bin/python3 "$here/scripts/eco_cones.py" --routed "$routed" --new "$patched" --block-lib "$bank_lib"
       "${libraries[@]}" --out "$out")

# Find the points that differ between the routed top and the patched netlist
"${cones[@]}" prepare || exit 1
"$here/tools/eco_proof.sh" "$kit" "$bank_lib" "$out/patched.v" "$out/routed.v" "$out/proof_0"
status=$?
if [ $status -eq 0 ]; then
  echo "eco_patch: the routed top already matches the patched netlist"
  : > "$out/patch.txt"
  exit 0
fi
[ $status -eq 1 ] || exit 1
cp "$out/proof_0/points.txt" "$out/points.txt"
cp "$out/proof_0/drive.txt" "$out/drive.txt"
cp "$out/proof_0/witness.jsonl" "$out/witness.jsonl"
: > "$out/strict.txt"

# Patch and prove. A round that fails adds its points, nets and witnesses to the next, and
# its points are then copied gate by gate, because a net taken by value was wrong there.
for round in $(seq 1 $rounds); do
  echo "eco_patch: round $round with $(wc -l < "$out/points.txt") points, $(wc -l < "$out/strict.txt") copied gate by gate"
  "${cones[@]}" patch --points "$out/points.txt" --drive "$out/drive.txt" --witness "$out/witness.jsonl" \
    --strict "$out/strict.txt" || exit 1
  "$here/tools/eco_proof.sh" "$kit" "$bank_lib" "$out/patched.v" "$out/patched_routed.v" "$out/proof_$round"
  status=$?
  if [ $status -eq 0 ]; then
    echo "eco_patch: PASS, the patched routed top is proved equal to the patched netlist in round $round"
    exit 0
  fi
  [ $status -eq 1 ] || { echo "eco_patch: FAIL, the proof gave no verdict"; exit 1; }
  sort -u "$out/points.txt" "$out/proof_$round/points.txt" -o "$out/points.txt"
  sort -u "$out/strict.txt" "$out/proof_$round/points.txt" -o "$out/strict.txt"
  cat "$out/proof_$round/drive.txt" >> "$out/drive.txt"
  cat "$out/proof_$round/witness.jsonl" >> "$out/witness.jsonl"
done
echo "eco_patch: FAIL, points still differ after $rounds rounds"
exit 1
