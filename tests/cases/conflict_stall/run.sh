#!/usr/bin/env bash
# Conflict run on a scheduler that stops draining after a lost slot
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
"$here/../plant_bench.sh" conflict_stall conflict || exit 1
log="$here/../../../build/conflict_stall/testconflict.log"

# Expect the run to fail with fewer than 16 phases counted
grep -E "conflict phase|FIGURE conflict_phases|BENCH" "$log" | sed 's/^/  /'
phases=$(sed -n 's/^FIGURE conflict_phases \([0-9]*\)$/\1/p' "$log")
if [ -z "$phases" ]; then
  echo "conflict_stall: FAIL, the run printed no conflict_phases figure"
  exit 1
fi
if [ "$phases" -ge 16 ] || ! grep -q "conflict phases completed, expected 16" "$log" || ! grep -q "^BENCH FAIL" "$log"; then
  echo "conflict_stall: FAIL, the planted scheduler passed with $phases phases"
  exit 1
fi
echo "conflict_stall: PASS, the planted scheduler failed after $phases of 16 phases"
