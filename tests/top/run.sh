#!/usr/bin/env bash
# Build and run the return path and ring unit test in Verilator
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${TOP_TEST_DIR:-$root/build/toplevel/test}"
mkdir -p "$work"

echo "return path test: building in $work"
verilator --binary --timing --assert --build-jobs 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_return_path -Mdir "$work/obj" -o tb_return_path \
  "$root/rtl/tsb_pkg.sv" \
  "$root/rtl/tsb_sync2.sv" \
  "$root/rtl/tsb_clock_gate.sv" \
  "$root/rtl/tsb_order_queue.sv" \
  "$root/rtl/tsb_bank_scheduler.sv" \
  "$root/rtl/tsb_drain_return.sv" \
  "$root/rtl/tsb_forward_return.sv" \
  "$root/rtl/tsb_snoop.sv" \
  "$root/rtl/tsb_ring_node.sv" \
  "$root/rtl/tsb_ring_registers.sv" \
  "$root/sim/ICGx1_ASAP7_75t_L.sv" \
  "$here/tb_return_path.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "return path test: running"
"$work/obj/tb_return_path"
