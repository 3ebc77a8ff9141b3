#!/usr/bin/env tclsh
# Planted faults in a copy of a pin order

lassign $argv order_file out

# Read the data rows of the order
set channel [open $order_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set rows {}
foreach line $lines {
  if {[regexp {^(\S+)\s+(north|south|east|west)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> group edge layer place name]} {
    lappend rows [list $group $edge $layer $place $name]
  }
}
if {[llength $rows] < 5} {
  error "plant: [llength $rows] pins in $order_file, too few to plant in"
}

# Swap the places of the first two neighbours on one edge and layer
set swapped {}
set previous {}
foreach row [lsort -index 1 [lsort -index 2 [lsort -integer -index 3 $rows]]] {
  if {[llength $previous] && [lrange $previous 1 2] eq [lrange $row 1 2]} {
    set swapped [list [lindex $previous 4] [lindex $row 4]]
    set places [dict create [lindex $previous 4] [lindex $row 3] [lindex $row 4] [lindex $previous 3]]
    break
  }
  set previous $row
}
if {![llength $swapped]} {
  error "plant: no two pins share an edge and a layer in $order_file"
}

# Move one pin to another interface, one to another layer and one to another edge, drop
# one and add one
set others {}
foreach row $rows {
  if {[lindex $row 4] ni $swapped} {
    lappend others [lindex $row 4]
  }
}
lassign [lrange $others end-3 end] regrouped relayered dropped moved
set planted {}
foreach row $rows {
  lassign $row group edge layer place name
  if {$name in $swapped} {
    set place [dict get $places $name]
  } elseif {$name eq $regrouped} {
    set group planted
  } elseif {$name eq $relayered} {
    set layer M1
  } elseif {$name eq $moved} {
    set edge [expr {$edge eq "north" ? "south" : "north"}]
    set place 100000
  } elseif {$name eq $dropped} {
    continue
  }
  lappend planted [format "%-18s %-6s %-5s %5d  %s" $group $edge $layer $place $name]
}
lappend planted [format "%-18s %-6s %-5s %5d  %s" planted north M5 99999 planted_pin]

set channel [open $out w]
puts $channel "# Pin order with planted faults, written by tests/cases/pin_order_bad/plant.tcl"
puts $channel [join $planted \n]
close $channel
puts "plant: swapped [join $swapped { and }], $regrouped in another interface, $relayered on M1, $moved on another edge, $dropped dropped, planted_pin added"

# List the failure that each fault must bring, with the pin that it must name
set channel [open [file rootname $out].expected w]
foreach {check name} [list pin_order [lindex $swapped 0] pin_order [lindex $swapped 1] pin_interfaces $regrouped pin_layers $relayered \
    pin_edges $moved pins_extra $dropped pins_missing planted_pin] {
  puts $channel "$check $name"
}
close $channel
