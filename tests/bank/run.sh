#!/usr/bin/env bash
# Run the bank unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${BANK_TEST_DIR:-$root/build/bank/test}"
mkdir -p "$work"

files="$work/files.f"
printf '%s\n' \
  "$root/rtl/tsb_pkg.sv" \
  "$root/rtl/tsb_clock_gate.sv" \
  "$root/rtl/tsb_sram_64x528.sv" \
  "$root/rtl/tsb_bank_entries.sv" \
  "$root/rtl/tsb_bank_select.sv" \
  "$root/rtl/tsb_bank_merge.sv" \
  "$root/rtl/tsb_bank_read.sv" \
  "$root/rtl/tsb_bank.sv" \
  "$root/sim/ICGx1_ASAP7_75t_L.sv" \
  "$root/sim/fakeram7_64x28.sv" \
  "$here/tb_bank.sv" > "$files"

# A simulator hook takes the file list and the top module
if [ -n "${SIMULATE:-}" ]; then
  echo "bank test: running with $SIMULATE"
  exec "$SIMULATE" "$files" tb_bank
fi

echo "bank test: building in $work"
verilator --binary --timing --assert --build-jobs 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_bank -Mdir "$work/obj" -o tb_bank \
  -f "$files" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "bank test: running"
"$work/obj/tb_bank"
