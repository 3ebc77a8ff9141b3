# Flat timing of the top with its banks

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Take the top's libraries and names from the flow. The bank is read as its netlist,
# so its abstract stays out.
if {![info exists ::env(BLOCKS)]} {
  set ::env(BLOCKS) ""
}
source $root/flow/tsb_top/setup.tcl

# Check the inputs
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/tsb_top.$mode.sdc"}]
set pending_key flat_timing
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
foreach file [list $sdc $pending_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
puts "flat_timing: $mode mode at $corner, constraints $sdc"

# Read one corner only, because the clock latencies of several corners mix in the
# port budgets. The SRAM has a typical view alone, read at every corner, and the
# constraints derate it.
set block_libs [dict create $corner {}]
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# Link both levels, keeping the hierarchy so that each bank's parasitics join the
# top's at the bank's ports
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design -hier $design

# Find the bank copies, each linked to the bank netlist
set banks [get_cells -quiet -filter "ref_name == $bank_master" *]
if {![llength $banks]} {
  fail "no instance of $bank_master in $design"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    fail "[get_full_name $bank] is an empty box: $::env(BANK_NETLIST) holds no $bank_master"
  }
}
set bank_names [lsort -dictionary [lmap bank $banks {get_full_name $bank}]]
puts "flat_timing: [llength $bank_names] copies of $bank_master: [join $bank_names { }]"

# Allow only fill and tap cells without timing views
set counts [dict create]
set bare [dict create]
set cells [get_cells -hier -filter "is_hierarchical == 0" *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {![dict exists $counts $master] && [get_property $cell liberty_cell] eq "NULL"} {
    dict set bare $master 1
  }
  dict incr counts $master
}
set physical 0
foreach master [dict keys $bare] {
  if {$master ni [concat $filler_cells $tap_cell]} {
    fail "[dict get $counts $master] instances of $master have no Liberty view at $corner"
  }
  incr physical [dict get $counts $master]
}
puts "flat_timing: [expr {[llength $cells] - $physical}] timed cells, $physical fill and tap cells"

# Read the parasitics of each level, the bank's once for every copy
read_spef $::env(TOP_SPEF)
foreach bank $bank_names {
  read_spef -path $bank $::env(BANK_SPEF)
}

# Check that every driver with a load is annotated. Unused outputs (adder carries, spare
# SRAM bits) drive nets without loads, which carry no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    if {$section eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partly annotated"
    }
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
    set others {}
    if {$net ne ""} {
      set pins [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]
      set others [lsearch -all -inline -exact -not $pins [get_full_name $driver]]
    }
    if {[llength $others]} {
      fail "[get_full_name $driver] drives [join $others { }] without parasitics"
    }
    incr unloaded
    continue
  }
  if {[string trim $line] ne ""} {
    fail "unread annotation line: $line"
  }
}
puts "flat_timing: parasitics on every loaded net, $unloaded unloaded drivers left bare"

# Cut each bank's clock at its root buffer while the constraints are read. The port budgets
# then count from the mean clock arrival over the top's own registers, as at the top's
# sign-off, where the banks are macros and none of their registers count.
set bank_roots {}
foreach bank $bank_names {
  set roots {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend roots $pin
    }
  }
  if {![llength $roots]} {
    fail "no clock root inside $bank"
  }
  lappend bank_roots {*}$roots
}
set_disable_timing $bank_roots

# Read the constraints behind a built tree, so that the port budgets count from the
# propagated clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Check that the reference takes in no bank register
foreach clock [all_clocks] {
  set name [get_name $clock]
  set clocked [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
  foreach bank $bank_names {
    if {[llength [lsearch -all -glob $clocked $bank/*]]} {
      fail "$name still reaches registers of $bank with its clock cut"
    }
  }
  puts [format "flat_timing: %s mean arrival %.1f ps over the top's own registers" $name [mean_clock_arrival $name]]
}

# Check that every port budget counts from a register of the top, as written back
set written [file rootname $report].sdc
file mkdir [file dirname $written]
write_sdc $written
set channel [open $written]
set budgets 0
set references [dict create]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
    fail "port budget without a reference register: $line"
  }
  foreach bank $bank_names {
    if {[string match $bank/* $reference]} {
      fail "port budget counts from $reference, inside $bank"
    }
  }
  dict incr references $reference
  incr budgets
}
close $channel
if {!$budgets} {
  fail "no port budget in $written"
}
puts "flat_timing: $budgets port budgets count from [join [dict keys $references] {, }]"

# Restore the banks' clocks
unset_disable_timing $bank_roots
set clocked [lmap cell [all_registers -clock [all_clocks] -cells] {get_full_name $cell}]
foreach bank $bank_names {
  if {![llength [lsearch -all -glob $clocked $bank/*]]} {
    fail "no register of $bank is clocked"
  }
}
foreach clock [all_clocks] {
  puts [format "flat_timing: %s mean arrival %.1f ps over every register, the banks' included, for comparison" \
    [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# Measure setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
foreach slack [list $setup_wns $hold_wns] {
  if {abs($slack) > 1e20} {
    fail "no constrained path in $mode at $corner"
  }
}
set summary [format "%s %s setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
puts "flat_timing: $summary"

# Find the worst path of each kind: to or from a port, or inside the design (between
# registers, clock gates and SRAM pins). The worst of every path group is among those read.
proc worst_paths {side} {
  set internal {}
  set ports {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
      set kind ports
    } else {
      set kind internal
    }
    if {![llength [set $kind]] || $slack < [lindex [set $kind] 0]} {
      set $kind [list $slack $start $end]
    }
  }
  return [list $internal $ports]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach side {max min} check {setup hold} total [list $setup_wns $hold_wns] {
  lassign [worst_paths $side] internal ports
  foreach kind {internal ports} label {"inside the design" "port paths"} {
    if {[llength [set $kind]]} {
      lassign [set $kind] slack start end
      puts [format "flat_timing: %s %s %s worst %s slack %.1f ps, %s to %s" $mode $corner $label $check $slack $start $end]
    } else {
      puts "flat_timing: $mode $corner $label: no $check path"
    }
  }

  # Check that the session's worst path is one of the two kinds
  set worst [lindex [lsort -real -index 0 [lsearch -all -inline -not -exact [list $internal $ports] {}]] 0 0]
  if {$worst eq "" || abs($worst - $total) > 0.05} {
    fail [format "the worst %s path (%.1f ps) is not among the paths read" $check $total]
  }
}

# Write the report
set channel [open $report w]
puts $channel "flat timing of $design with [llength $bank_names] copies of $bank_master"
puts $channel "top: $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $channel "bank: $::env(BANK_NETLIST) $::env(BANK_SPEF)"
puts $channel "constraints: $sdc"
puts $channel "$summary\n"
close $channel
report_clock_latency -digits 1 >> $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
foreach side {max min} {
  report_checks -path_delay $side -from $inputs -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay $side -to $outputs -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 200 -sort_by_slack -format end -digits 1 >> $report
}
puts "flat_timing: paths in $report"

# List the failing ends, each by its worst path
proc failing_ends {side count} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [expr {$count + 1}] -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]] ? "port" : "register"}]
    lappend ends [list $slack $kind $start $end]
  }
  return $ends
}
set failing 0
foreach side {max min} check {setup hold} count [list $setup_count $hold_count] {
  set ends [failing_ends $side $count]
  set ports [llength [lsearch -all -index 1 -exact $ends port]]
  puts "flat_timing: $mode $corner failing $check ends: [expr {[llength $ends] - $ports}] inside the design, $ports at ports"
  foreach item [lrange [lsort -real -index 0 $ends] 0 19] {
    lassign $item slack kind start end
    puts [format "flat_timing:   %s %.1f ps, %s path, %s to %s" $check $slack $kind $start $end]
  }
  incr failing [llength $ends]
}
if {!$failing && ($setup_wns < 0 || $hold_wns < 0)} {
  fail "negative slack in $mode at $corner, but no failing end was found"
}

# Pass, or fail unless the miss is pending
set reason ""
set channel [open $pending_file]
foreach line [split [read $channel] \n] {
  if {[lindex [split [string trim $line]] 0] eq $pending_key} {
    set reason [string trim [string range [string trim $line] [string length $pending_key] end]]
  }
}
close $channel
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "flat_timing: PASS $mode $corner"
  if {$reason ne ""} {
    puts "flat_timing: note: $pending_file still lists $pending_key, which goes once every mode and corner passes"
  }
} elseif {$reason ne ""} {
  puts "flat_timing: PENDING $mode $corner, listed in $pending_file: $reason"
} else {
  fail "negative slack in $mode at $corner, and $pending_file lists no $pending_key row"
}
