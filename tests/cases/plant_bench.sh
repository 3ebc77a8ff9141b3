#!/usr/bin/env bash
# Bench build on a planted copy of the RTL
set -uo pipefail

# Case folder, whose plant.py edits the files that plant_files lists (else the scheduler), and the bench
# runs, each a test name with any plusargs after it
name="$1"
shift
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="$root/build/$name"
rm -rf "$work"
mkdir -p "$work"

# Plant the fault in a copy of the RTL
cp -r "$root/rtl" "$work/rtl"
files="tsb_bank_scheduler.sv"
if [ -f "$here/$name/plant_files" ]; then
  files="$(cat "$here/$name/plant_files")"
fi
planted=()
for file in $files; do
  planted+=("$work/rtl/$file")
done
python3 "$here/$name/plant.py" "${planted[@]}" || exit 1

# Point a copy of the design file at the planted RTL, with the given runs alone
python3 - "$root/design.json" "$work" "$@" > "$work/design.json" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
design["files"] = [f"{work}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
design["bench"]["plusargs"] = [f"+test={run}" for run in sys.argv[3:]]
print(json.dumps(design, indent=2))
PY

# Build and run; the caller judges the run's log
echo "$name: building the bench on the planted RTL"
make -C "$root" bench THREADS="${THREADS:-4}" BENCH_DESIGN="$work/design.json" BENCH_DIR="$work" > "$work/make.log" 2>&1
for run in "$@"; do
  log="$work/test${run// /,}.log"
  log="${log//[+=]/}"
  if [ ! -f "$log" ]; then
    tail -20 "$work/make.log"
    echo "$name: FAIL, the run $run did not run"
    exit 1
  fi
done
