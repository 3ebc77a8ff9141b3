#!/usr/bin/env tclsh
# Planted scan faults in a copy of the bank netlist

lassign $argv netlist chains out
file mkdir $out

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Find the last flop of chain 2 in the list, as the netlist spells it
set last ""
foreach line [split [read_text $chains] \n] {
  if {[regexp {^scan_in\[2\]\s+\S+\s+\S+\s+\d+\s+\S+\s+(\S+)} $line -> name]} {
    set last [string map {\\ {}} $name]
  }
}
if {$last eq ""} {
  error "chain 2 is not listed in $chains"
}

# Tie its scan input low
set text [read_text $netlist]
set start [string first "\\$last " $text]
if {$start < 0} {
  error "flop $last not found in $netlist"
}
set end [string first ";" $text $start]
set cell [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} planted]} {
  error "flop $last has no scan input"
}
write_text $out/broken.v [string replace $text $start $end $planted]
puts "plant: scan input of $last tied low"

# Count one flop too many in chain 1
set listed {}
foreach line [split [read_text $chains] \n] {
  if {[regexp {^(scan_in\[1\]\s+\S+\s+\S+\s+)(\d+)(.*)$} $line -> head length tail]} {
    set line "$head[expr {$length + 1}]$tail"
  }
  lappend listed $line
}
write_text $out/miscounted.txt [join $listed \n]
puts "plant: chain 1 listed one flop long"
