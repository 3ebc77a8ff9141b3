#!/usr/bin/env bash
# Entry check of the translate run on planted bank entry and select faults
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
work="$here/../../../build/entry_faults"

# Each fault on a few entries, the one that the planted fault names first
runs=(
  "translate +plant_xlate_code=58"
  "translate +plant_xlate_code=3"
  "translate +plant_fault_code=58"
  "translate +plant_fault_code=3"
  "translate +plant_commit_valid=43"
  "translate +plant_commit_valid=23"
  "translate +plant_commit_valid=60"
  "translate +plant_drain_index=43"
  "translate +plant_drain_index=9"
  "translate +plant_select_below=21"
  "translate +plant_select_below=0"
  "translate +plant_select_below=62"
  "translate +plant_select_groups=32"
  "translate +plant_select_groups=5"
  "translate +plant_select_group=9"
  "translate +plant_select_group=58"
  "translate +plant_select_blocks=20"
  "translate +plant_select_blocks=40"
)
"$here/../plant_bench.sh" entry_faults "${runs[@]}" || exit 1

# Expect every run to fail, and its first error to come from the entry check after the translation traffic
failed=0
for run in "${runs[@]}"; do
  log="$work/test${run// /,}.log"
  log="${log//[+=]/}"
  first_error=$(grep -m 1 -n -E "^ERROR|%Error" "$log" | cut -d: -f1)
  phase_start=$(grep -m 1 -n "registers checked after translation traffic" "$log" | cut -d: -f1)
  grep -m 2 -E "^ERROR|%Error" "$log" | sed "s/^/  $run: /"
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "entry_faults: FAIL, $run passed"
    failed=$((failed + 1))
  elif [ -z "$first_error" ] || [ -z "$phase_start" ] || [ "$first_error" -lt "$phase_start" ]; then
    echo "entry_faults: FAIL, $run failed before the entry check"
    failed=$((failed + 1))
  else
    echo "entry_faults: $run failed in the entry check"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "entry_faults: FAIL, $failed of ${#runs[@]} planted runs not caught by the entry check"
  exit 1
fi
echo "entry_faults: PASS, the entry check failed each of ${#runs[@]} planted runs"
