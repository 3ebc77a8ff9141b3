#!/usr/bin/env bash
# Flat timing miss on a port path
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/flat_timing/port"
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# Expect the planted output budget to fail on its port path, with both levels named by the caller
echo "flat_timing_port: timing a planted miss on the output l2_wr_valid"
MODE=func CORNER=SS SDC="$here/planted.sdc" PENDING="$here/pending" REPORT="$work/port.rpt" \
  "$@" "$root/scripts/flat_timing.tcl" >"$work/port.log" 2>&1
status=$?
grep "^flat_timing:\|^Error" "$work/port.log"
if ! grep -q "^flat_timing:   setup -[0-9.]* ps, port path, .* to l2_wr_valid$" "$work/port.log"; then
  echo "flat_timing_port: FAIL: the planted port path was not listed as failing"
  exit 1
fi
if [ $status -eq 0 ] || ! grep -q "lists no flat_timing row" "$work/port.log"; then
  echo "flat_timing_port: FAIL: the port path miss did not fail the check"
  exit 1
fi
echo "flat_timing_port: PASS"
