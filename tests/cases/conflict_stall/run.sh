#!/usr/bin/env bash
# Conflict run on a scheduler that stops draining after a lost slot
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="$root/build/conflict_stall"
rm -rf "$work"
mkdir -p "$work"

# Plant the fault in a copy of the RTL
cp -r "$root/rtl" "$work/rtl"
python3 "$here/plant.py" "$work/rtl/tsb_bank_scheduler.sv" || exit 1

# Point a copy of the design file at the planted RTL, with the conflict run alone
python3 - "$root/design.json" "$work" > "$work/design.json" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
design["files"] = [f"{work}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
design["bench"]["plusargs"] = ["+test=conflict"]
print(json.dumps(design, indent=2))
PY

# Expect the run to fail with fewer than 16 phases counted
echo "conflict_stall: building the bench on the planted RTL"
make -C "$root" bench BENCH_DESIGN="$work/design.json" BENCH_DIR="$work" > "$work/make.log" 2>&1
log="$work/testconflict.log"
if [ ! -f "$log" ]; then
  tail -20 "$work/make.log"
  echo "conflict_stall: FAIL, the conflict run did not run"
  exit 1
fi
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
