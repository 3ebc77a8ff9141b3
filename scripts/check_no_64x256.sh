#!/usr/bin/env bash
# Withdrawn SRAM check
set -uo pipefail

withdrawn=fakeram7_64x256

# Default to the run-time kit and every level's flow outputs
if [ $# -eq 0 ]; then
  set -- build/kit/asap7 build/tsb_bank build/tsb_top
fi

scanned=0
hits=0
for root in "$@"; do
  if [ ! -e "$root" ]; then
    echo "check_no_64x256: FAIL: $root does not exist, so it cannot be checked"
    exit 1
  fi
  echo "check_no_64x256: scanning $root"

  # Read netlists, DEF, LEF, Liberty, GDS, databases and lists, packed or not; logs and reports are left out
  while IFS= read -r -d '' file; do
    scanned=$((scanned + 1))
    zgrep -a -q -F -- "$withdrawn" "$file"
    status=$?
    if [ $status -eq 0 ]; then
      echo "check_no_64x256: $file names $withdrawn"
      hits=$((hits + 1))
    elif [ $status -ne 1 ]; then
      echo "check_no_64x256: FAIL: could not read $file"
      exit 1
    fi
  done < <(find "$root" -type f ! -name '*.log' ! -name '*.rpt' -print0)
done

if [ $scanned -eq 0 ]; then
  echo "check_no_64x256: FAIL: no files found under $*"
  exit 1
fi
if [ $hits -ne 0 ]; then
  echo "check_no_64x256: FAIL: $hits of $scanned files name $withdrawn"
  exit 1
fi
echo "check_no_64x256: PASS: $scanned files, none names $withdrawn"
