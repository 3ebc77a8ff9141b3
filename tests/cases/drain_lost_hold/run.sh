#!/usr/bin/env bash
# Stride run on a scheduler that never lets a lost drain go ahead of the write
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
"$here/../plant_bench.sh" drain_lost_hold stride || exit 1
log="$here/../../../build/drain_lost_hold/teststride.log"

# Expect the drain slot check to fail with more than one lost cycle in a row
grep -m 5 "while a committed line" "$log" | sed 's/^/  /'
grep -E "FIGURE drain_lost_cycles|BENCH" "$log" | sed 's/^/  /'
lost=$(sed -n 's/^FIGURE drain_lost_cycles \([0-9]*\)$/\1/p' "$log")
if [ -z "$lost" ]; then
  echo "drain_lost_hold: FAIL, the run printed no drain_lost_cycles figure"
  exit 1
fi
if [ "$lost" -le 1 ] || ! grep -q "while a committed line" "$log" || ! grep -q "^BENCH FAIL" "$log"; then
  echo "drain_lost_hold: FAIL, the planted scheduler passed with $lost lost cycles in a row"
  exit 1
fi
echo "drain_lost_hold: PASS, the planted scheduler lost $lost drain cycles in a row and the run failed"
