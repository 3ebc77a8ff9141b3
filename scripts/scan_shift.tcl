#!/usr/bin/env tclsh
# Scan shift through every chain of a routed level

lassign $argv level out
set simulator [lrange $argv 2 end]
if {$level ni {tsb_bank tsb_top} || $out eq "" || ![llength $simulator]} {
  puts stderr "usage: scan_shift.tcl tsb_bank|tsb_top OUT SIMULATOR..."
  exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]

# Take the netlists and chain lists of the routed levels unless the environment names others
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set bank_netlist [file normalize [setting BANK_NETLIST $root/build/tsb_bank/final.v]]
set top_netlist [file normalize [setting TOP_NETLIST $root/build/tsb_top/final.v]]
set bank_chains [setting BANK_CHAINS $root/build/tsb_bank/scan_chains.txt]
set top_chains [setting TOP_CHAINS $root/build/tsb_top/scan_chains.txt]
file mkdir $out
set out [file normalize $out]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read a chain list: {port index} -> length
proc read_chains {path} {
  set lengths [dict create]
  foreach line [split [read_text $path] \n] {
    if {[regexp {^scan_in\[(\d+)\]\s+\S+\s+\S+\s+(\d+)} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  if {![dict size $lengths]} {
    error "no chains listed in $path"
  }
  return $lengths
}

# Check that the listed chains hold every scan flop of a netlist
proc check_count {netlist lengths} {
  set flops [llength [regexp -all -inline -line {^\s*SDFH\w+\s} [read_text $netlist]]]
  set listed [tcl::mathop::+ {*}[dict values $lengths]]
  puts "scan shift: [file tail $netlist] holds $flops scan flops, the chains list $listed"
  if {$flops != $listed} {
    puts "scan shift: FAIL, the chain list does not cover the netlist's scan flops"
    exit 1
  }
}

# Expected length of every chain at this level
set bank [read_chains $bank_chains]
check_count $bank_netlist $bank
if {$level eq "tsb_bank"} {
  set lengths $bank
  set files [list $bank_netlist]
  set defines {+define+DUT=tsb_bank}
} else {
  set top [read_chains $top_chains]
  check_count $top_netlist $top
  set lengths $top
  for {set index 0} {$index < 32} {incr index} {
    dict set lengths $index [dict get $bank [expr {$index % 4}]]
  }
  set files [list $top_netlist $bank_netlist]
  set defines {+define+DUT=tsb_top +define+RING_CLOCK}
}
set ports [dict size $lengths]
set header [open $out/scan_chains.svh w]
puts $header "localparam int PORTS = $ports;"
puts $header "localparam int FIRST = 0;"
puts $header "localparam int LENGTH \[PORTS\] = '{[join [lmap index [lsort -integer [dict keys $lengths]] {dict get $lengths $index}] {, }]};"
close $header

# Cell models of both thresholds, from the kit's typical models
set models [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 verilog stdcell]
foreach vt {L SL} {
  set channel [open $out/cells_$vt.v w]
  foreach path [lsort [glob $models/asap7sc7p5t_*.v]] {
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] [read_text $path]]
  }
  close $channel
}

# Empty modules for the taps and fillers, which have no logic
set physical {}
foreach path $files {
  foreach {match name} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} [read_text $path]] {
    dict set physical $name 1
  }
}
set channel [open $out/physical.v w]
foreach name [dict keys $physical] {
  puts $channel "module $name;\nendmodule"
}
close $channel

# Simulate
set list [open $out/files.f w]
puts $list [join [list +incdir+$out {*}$defines -nospecify $out/cells_L.v $out/cells_SL.v $out/physical.v \
  $root/sim/fakeram7_64x28.sv {*}$files $root/scripts/scan_shift_tb.sv] \n]
close $list
puts "scan shift: simulating $level, $ports chains, in $out"
set status [catch {exec {*}$simulator -f $out/files.f --top scan_shift_tb --seed 1 >@ stdout 2>@ stderr} result]
if {$status} {
  puts "scan shift: FAIL ($result)"
  exit 1
}
