# Hand-off netlists of a finished level
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$::env(LEVEL)/setup.tcl

read_libraries SS
read_db $::env(BUILD)/final.odb
set folder $::env(HANDOFF)
file mkdir $folder

# Find the physical-only masters: taps, fillers, decaps, antenna diodes and any other cell
# without a signal pin
set seen [dict create]
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]] || [$master isBlock]} {
    continue
  }
  dict set seen [$master getName] 1
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0 || [regexp {^(CORE_ANTENNACELL|CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "netlists: physical-only masters $physical"

# Write the netlist as placed, with supply connections, and the logical netlist without them
write_verilog -include_pwr_gnd $folder/$design.physical.v
write_verilog -remove_cells $physical $folder/$design.logical.v
puts "netlists: $design.physical.v and $design.logical.v written to $folder"
