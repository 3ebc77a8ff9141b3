#!/usr/bin/env bash
# Bench build on a planted copy of the RTL
set -uo pipefail

# Case folder, whose plant.py edits the scheduler, and the bench run
name="$1"
test="$2"
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="$root/build/$name"
rm -rf "$work"
mkdir -p "$work"

# Plant the fault in a copy of the RTL
cp -r "$root/rtl" "$work/rtl"
python3 "$here/$name/plant.py" "$work/rtl/tsb_bank_scheduler.sv" || exit 1

# Point a copy of the design file at the planted RTL, with one run alone
python3 - "$root/design.json" "$work" "$test" > "$work/design.json" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
design["files"] = [f"{work}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
design["bench"]["plusargs"] = [f"+test={sys.argv[3]}"]
print(json.dumps(design, indent=2))
PY

# Build and run; the caller judges the run's log
echo "$name: building the bench on the planted RTL"
make -C "$root" bench BENCH_DESIGN="$work/design.json" BENCH_DIR="$work" > "$work/make.log" 2>&1
if [ ! -f "$work/test$test.log" ]; then
  tail -20 "$work/make.log"
  echo "$name: FAIL, the $test run did not run"
  exit 1
fi
