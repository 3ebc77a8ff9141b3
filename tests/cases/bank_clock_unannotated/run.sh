#!/usr/bin/env bash
# Bank clock arrival on a top whose clock nets lost their parasitics
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/bank_clock/unannotated"
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# Drop every clock tree net from a copy of the top's parasitics
echo "bank_clock_unannotated: removing the clknet_* nets from $TOP_SPEF"
awk '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 ~ /^clknet_/ { clock[$1] = 1 }
  /^\*D_NET/ { in_map = 0; skip = ($2 in clock); if (skip) dropped++ }
  !skip { print }
  /^\*END/ { skip = 0 }
  END { print "bank_clock_unannotated: dropped " dropped " nets" > "/dev/stderr" }
' "$TOP_SPEF" > "$work/tsb_top.spef"

# Expect the arrival report to refuse the bare clock nets
echo "bank_clock_unannotated: reporting on the stripped parasitics"
CORNER=SS TOP_SPEF="$work/tsb_top.spef" "$@" "$root/scripts/bank_clock_arrival.tcl" >"$work/run.log" 2>&1
status=$?
grep "^bank_clock_arrival:" "$work/run.log" | head -5
if [ $status -eq 0 ] || ! grep -q "^bank_clock_arrival: FAIL: [0-9]* clock drivers without parasitics" "$work/run.log"; then
  echo "bank_clock_unannotated: FAIL: the report took clock nets without parasitics"
  exit 1
fi
echo "bank_clock_unannotated: PASS"
