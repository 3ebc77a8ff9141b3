#!/usr/bin/env bash
# Bank pin order with planted faults, held against the routed bank
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
[ $# -gt 0 ] || { echo "pin_order_bad: usage: run.sh PLACE_AND_ROUTE_COMMAND..."; exit 1; }
work="$root/build/pin_order_bad"
rm -rf "$work"
mkdir -p "$work"
tclsh "$here/plant.tcl" "$root/pins/tsb_bank.pins" "$work/tsb_bank.pins" || exit 1

# Expect the check to fail, naming each planted pin under its check
echo "pin_order_bad: checking the routed bank against the planted order"
LEVEL=tsb_bank MODE=check ORDER="$work/tsb_bank.pins" ODB="$root/build/tsb_bank/final.odb" \
  "$@" "$root/scripts/pin_order.tcl" >"$work/check.log" 2>&1
status=$?
grep "^PASS\|^FAIL" "$work/check.log"
if [ $status -eq 0 ]; then
  echo "pin_order_bad: FAIL: the planted order passed"
  exit 1
fi
failed=0
while read -r check name; do
  if ! grep "^FAIL $check:" "$work/check.log" | grep -qF "$name"; then
    echo "pin_order_bad: FAIL: $check did not name $name, see $work/check.log"
    failed=1
  fi
done <"$work/tsb_bank.expected"
[ $failed -eq 0 ] || exit 1
echo "pin_order_bad: the planted order failed as expected"
