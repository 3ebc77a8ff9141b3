#!/usr/bin/env bash
# Planted broken and miscounted scan chains
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/tsb_bank/scan_broken"
rm -rf "$work"
mkdir -p "$work"
tclsh "$here/plant.tcl" "$root/build/tsb_bank/final.v" "$root/build/tsb_bank/scan_chains.txt" "$work" || exit 1

# Expect the shift to report chain 2 broken, once with the chain list that the netlist holds
echo "scan_broken: shifting the bank with a broken chain"
BANK_NETLIST="$work/broken.v" BANK_CHAINS="$root/build/tsb_bank/scan_chains.txt" \
  "$root/scripts/scan_shift.tcl" tsb_bank "$work/broken" "$@" >"$work/broken.log" 2>&1
status=$?
grep "scan shift:" "$work/broken.log"
if [ $status -eq 0 ] || ! grep -q "chain 2 broken" "$work/broken.log"; then
  echo "scan_broken: FAIL: the broken chain was not reported"
  exit 1
fi

# Expect the shift to report chain 1 miscounted against a list one flop long. The flop
# count check stops first, so the list is shortened by one flop elsewhere to keep the sum.
echo "scan_broken: shifting the bank against a miscounted list"
sed -E 's/^(scan_in\[3\] +\S+ +\S+ +)([0-9]+)/echo "\1$((\2-1))"/e' "$work/miscounted.txt" >"$work/miscounted_sum.txt"
BANK_CHAINS="$work/miscounted_sum.txt" \
  "$root/scripts/scan_shift.tcl" tsb_bank "$work/miscounted" "$@" >"$work/miscounted.log" 2>&1
status=$?
grep "scan shift:" "$work/miscounted.log"
if [ $status -eq 0 ] || ! grep -q "chain 1 miscounted" "$work/miscounted.log"; then
  echo "scan_broken: FAIL: the miscounted chain was not reported"
  exit 1
fi
echo "scan_broken: PASS"
