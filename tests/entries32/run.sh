#!/usr/bin/env bash
# Bench runs on a 32-entry build
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${ENTRIES32_DIR:-$root/build/entries32}"
runs=("${@:-credit}")
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL with ENTRIES set to 32
cp -r "$root/rtl" "$work/rtl"
sed -i 's/^\(\s*localparam int ENTRIES = \)[0-9]\+;/\132;/' "$work/rtl/tsb_pkg.sv"
if ! grep -q '^\s*localparam int ENTRIES = 32;' "$work/rtl/tsb_pkg.sv"; then
  echo "entries32: FAIL, no ENTRIES setting found in tsb_pkg"
  exit 1
fi

# Point a copy of the design file at that RTL, with the given runs
python3 - "$root/design.json" "$work" "${runs[@]}" > "$work/design.json" <<'PY' || exit 1
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
design["files"] = [f"{work}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
design["bench"]["plusargs"] = [f"+test={run}" for run in sys.argv[3:]]
print(json.dumps(design, indent=2))
PY

# Build and run the bench as make bench does
echo "entries32: building the bench at 32 entries in $work"
make -C "$root" --no-print-directory bench THREADS="${THREADS:-4}" BENCH_DESIGN="$work/design.json" BENCH_DIR="$work" > "$work/make.log" 2>&1
status=$?
if ! grep '^bench:' "$work/make.log"; then
  tail -20 "$work/make.log"
fi
for run in "${runs[@]}"; do
  log="$work/test$run.log"
  if [ -f "$log" ]; then
    grep -E '^ERROR|STATUS|order-queue|one-line|BENCH' "$log" | head -40 | sed 's/^/  /'
  fi
done
if [ $status -ne 0 ]; then
  echo "entries32: FAIL"
  exit 1
fi
echo "entries32: PASS"
