# Clock arrival at the bank clock pins

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "bank_clock_arrival: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {KIT BLOCKS CORNER TOP_NETLIST TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/tsb_top.func.sdc"}]

# Read the top with the bank abstract of one corner
source $root/flow/tsb_top/setup.tcl
set corner $::env(CORNER)
set view [dict get $block_libs $corner]
if {![file isfile $view]} {
  fail "no timing view of $bank_master at $corner ($view)"
}
puts "bank_clock_arrival: $corner, $::env(TOP_NETLIST) with [file tail $view]"
read_libraries $corner
read_verilog $::env(TOP_NETLIST)
link_design $design
read_spef $::env(TOP_SPEF)

# Take the clocks and port drivers of the mission-mode constraints. The derate comes out
# because these figures are nominal arrivals for the tree around the engine.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
puts "bank_clock_arrival: clocks [join [lmap clock [all_clocks] {get_name $clock}] { }] from $sdc, no derate"

# Check that the clock nets carry parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {$driver ne "" && [sta::is_clock $driver]} {
    puts "bank_clock_arrival: clock driver without parasitics: $name"
    incr bare
  }
}
if {$bare} {
  fail "$bare clock drivers without parasitics"
}

# Report the rising arrival at each bank clock pin
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_master" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  fail "[llength $banks] instances of $bank_master, 8 expected"
}
set arrivals {}
foreach bank $banks {
  set pin [get_pins $bank/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$bank/clk is not reached by a clock"
  }
  puts [format "bank_clock_arrival: %s %s/clk %.1f ps early, %.1f ps late, slew %.1f ps" \
    $corner $bank $early $late [get_property $pin slew_max_rise]]
  lappend arrivals $late
}

# Compare with the top's own registers, leaving out the banks and the clock gates
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [$pin instance]
  set late [get_property $pin arrival_max_rise]
  if {[get_property $cell ref_name] eq $bank_master || ![string is double -strict $late]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend registers $late
  }
}
if {![llength $registers]} {
  fail "no register of the top is reached by clk"
}
puts [format "bank_clock_arrival: %s bank clock pins %.1f to %.1f ps, top registers on clk mean %.1f ps over %d" \
  $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [llength $registers]]
