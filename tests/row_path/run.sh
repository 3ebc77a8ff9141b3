#!/usr/bin/env bash
# Run the row path unit test
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${ROW_PATH_TEST_DIR:-$root/build/rowpath/test}"
mkdir -p "$work"
cd "$root"

# A simulator hook takes the file list and the top module
if [ -n "${SIMULATE:-}" ]; then
  echo "row path test: running with $SIMULATE"
  "$SIMULATE" tests/row_path/row_path.f tb_row_path > "$work/run.log" 2>&1
  status=$?
else
  echo "row path test: building in $work"
  verilator --binary --timing --assert --build-jobs 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module tb_row_path -Mdir "$work/obj" -o tb_row_path \
    -f tests/row_path/row_path.f > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
  echo "row path test: running"
  "$work/obj/tb_row_path" > "$work/run.log" 2>&1
  status=$?
fi
grep -E '^[a-z]|ERROR|PASS|FAIL' "$work/run.log" | sed 's/^/  /'

# Pass only on a clean exit and the testbench's own verdict
if [ $status -ne 0 ] || ! grep -q '^PASS' "$work/run.log"; then
  echo "row path test: FAIL, see $work/run.log"
  exit 1
fi
echo "row path test: PASS"
