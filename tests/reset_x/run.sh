#!/usr/bin/env bash
# Unknown outputs after reset
set -uo pipefail

level="${1:-}"
source="${2:-}"
if [[ ! "$level" =~ ^tsb_(bank|top)$ || ! "$source" =~ ^(rtl|netlist)$ ]]; then
  echo "usage: run.sh tsb_bank|tsb_top rtl|netlist" >&2
  exit 2
fi

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
simulate="${SIMULATE:-$root/tools/simulate_netlist.sh}"
bank_netlist="$(realpath -ms "${BANK_NETLIST:-$root/build/tsb_bank/final.v}")"
top_netlist="$(realpath -ms "${TOP_NETLIST:-$root/build/tsb_top/final.v}")"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
work="$(realpath -ms "${RESET_X_DIR:-$root/build/reset_x}")/${level}_$source"
rm -rf "$work"
mkdir -p "$work"
files="$work/files.f"
log="$work/run.log"

# List the RTL of the level from its design file
list_rtl() {
  local design="${RESET_X_DESIGN:-$root/design.json}"
  if [ "$level" = tsb_bank ]; then
    design="$root/designs/tsb_bank.json"
  fi
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s|^|$root/|"
}

# Write the kit's cell models for both thresholds, without the clock gate that the
# project models itself
write_cell_models() {
  local vt
  if ! ls "$models"/asap7sc7p5t_*.v > /dev/null 2>&1; then
    echo "reset_x: FAIL, no cell models in $models"
    return 1
  fi
  for vt in L SL; do
    cat "$models"/asap7sc7p5t_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      | awk -v skip="ICGx1_ASAP7_75t_$vt" '$1 == "module" && $2 == skip { drop = 1 } !drop { print } $1 == "endmodule" { drop = 0 }' \
      > "$work/cells_$vt.v"
  done
  grep -q "^module ICGx1_ASAP7_75t_L\b" "$work/cells_L.v" && { echo "reset_x: FAIL, the kit's clock gate model is still listed"; return 1; }
  grep -c "^module" "$work/cells_L.v" | sed 's/^/reset_x: kit cell models per threshold: /'
}

# Write empty modules for the taps and fillers, which hold no logic
write_physical_cells() {
  grep -ohE "^\s*(TAPCELL|FILLER|DECAP)\w*" "$@" | sort -u | sed 's/^\s*\(.*\)/module \1;\nendmodule/' > "$work/physical.v"
}

# Collect the sources
if [ "$source" = rtl ]; then
  sources=$(list_rtl)
  echo "reset_x: $level RTL, $(echo "$sources" | wc -l) files"
  printf '%s\n' $sources "$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/INVx1_ASAP7_75t_L.sv" "$root/sim/AND2x2_ASAP7_75t_L.sv" \
    "$root/sim/OR2x2_ASAP7_75t_L.sv" "$root/sim/fakeram7_64x28.sv" > "$files"
else
  netlists=("$bank_netlist")
  if [ "$level" = tsb_top ]; then
    netlists=("$top_netlist" "$bank_netlist")
  fi
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "reset_x: FAIL, netlist $netlist is missing"
      exit 1
    fi
    echo "reset_x: netlist $netlist ($(stat -c %y "$netlist" | cut -d. -f1))"
  done
  write_cell_models || exit 1
  write_physical_cells "${netlists[@]}"
  printf '%s\n' "$work/cells_L.v" "$work/cells_SL.v" "$work/physical.v" \
    "$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/fakeram7_64x28.sv" "${PACKAGE:-$root/rtl/tsb_pkg.sv}" "${netlists[@]}" > "$files"
fi
testbench="tb_reset_x_${level#tsb_}"
printf '%s\n' "+incdir+$here" "$here/$testbench.sv" >> "$files"

# Simulate, keeping the log
echo "reset_x: simulating $testbench in $work"
start=$EPOCHREALTIME
"$simulate" "$files" "$testbench" > "$log" 2>&1
status=$?
grep -E "^reset_x:|RESET X|ERROR|[Ee]rror" "$log" | head -40 | sed 's/^/  /'
awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "reset_x: simulation took %.1f s\n", end - start }'

# Pass only on a clean exit and the testbench's own verdict
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS $level\$" "$log"; then
  echo "reset_x: FAIL, $level $source (exit $status), see $log"
  exit 1
fi
echo "reset_x: PASS, $level $source"
