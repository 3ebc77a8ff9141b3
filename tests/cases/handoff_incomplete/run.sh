#!/usr/bin/env bash
# Hand-off folder with one view empty and one missing
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work="$root/build/handoff_incomplete"
rm -rf "$work" && mkdir -p "$work"
echo "module tsb_bank; endmodule" >"$work/tsb_bank.logical.v"
: >"$work/tsb_bank.physical.v"

# Expect the manifest step to stop on both, and to write no manifest
echo "handoff_incomplete: listing a folder with an empty and a missing view"
HANDOFF_FILES="tsb_bank.logical.v:handoff-bank tsb_bank.physical.v:handoff-bank tsb_bank_SS.lib:abstract" \
  HANDOFF_KEYS="" HANDOFF_LOGS="" "$root/scripts/handoff_manifest.sh" tsb_bank "$work" >"$work/manifest.log" 2>&1
status=$?
cat "$work/manifest.log"
if [ $status -eq 0 ] || [ -e "$work/MANIFEST.txt" ]; then
  echo "handoff_incomplete: FAIL: the incomplete folder was listed"
  exit 1
fi
for view in tsb_bank.physical.v tsb_bank_SS.lib; do
  grep -q "FAIL: $work/$view is missing or empty" "$work/manifest.log" \
    || { echo "handoff_incomplete: FAIL: $view was not reported"; exit 1; }
done
echo "handoff_incomplete: the incomplete folder failed as expected"
