#!/usr/bin/env bash
# Planted withdrawn SRAM
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$here/planted" "$work/outputs"

# Expect the check to name both planted files
echo "no_64x256: checking outputs with a planted instance and LEF"
"$root/scripts/check_no_64x256.sh" "$work/outputs" >"$work/planted.txt"
status=$?
cat "$work/planted.txt"
if [ $status -eq 0 ]; then
  echo "no_64x256: FAIL: the check passed on a planted instance"
  exit 1
fi
for file in tsb_bank.v macros.mk; do
  if ! grep -q "outputs/$file names" "$work/planted.txt"; then
    echo "no_64x256: FAIL: the check did not name $file"
    exit 1
  fi
done

# Expect the same outputs to pass once the plants are gone
echo "no_64x256: checking the same outputs without them"
sed -i -e '/u_planted/d' -e 's| $(KIT)/lef/fakeram7_64x256.lef||' "$work/outputs/tsb_bank.v" "$work/outputs/macros.mk"
if ! "$root/scripts/check_no_64x256.sh" "$work/outputs"; then
  echo "no_64x256: FAIL: the check failed on clean outputs"
  exit 1
fi
echo "no_64x256: PASS"
