# Pin order of a routed level

set level $::env(LEVEL)
set order_file $::env(ORDER)
set mode $::env(MODE)
if {$mode ni {write check}} {
  error "pin_order: MODE must be write or check, not $mode"
}

read_db $::env(ODB)
puts "pin_order: $level from $::env(ODB), $mode $order_file"

set block [ord::get_db_block]
set die [$block getDieArea]

# Interface of a port: clocks, resets and scan together, the rest by the prefix of its name
proc interface {name} {
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_\w+)(\[\d+\])?$} $name]} {
    return clock_reset_test
  }
  return [lindex [split $name _] 0]
}

# Edge, layer and place along the edge of every signal pin, counted from the west end of the
# north and south edges and from the south end of the east and west edges
set pins [dict create]
set edges [dict create]
set odd {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend odd "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  if {$edge in {north south}} {
    set along [expr {[$box xMin] + [$box xMax]}]
  } else {
    set along [expr {[$box yMin] + [$box yMax]}]
  }
  set layer [[$box getTechLayer] getName]
  dict set pins $name [list [interface $name] $edge $layer]
  dict lappend edges $edge [list $along $layer $name]
}
dict for {edge entries} $edges {
  set place 0
  foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $entries]]] {
    dict lappend pins [lindex $entry 2] [incr place]
  }
}
puts "pin_order: [dict size $pins] signal pins on [dict keys $edges]"

# Write the order file, by interface and then along each edge
if {$mode eq "write"} {
  if {[llength $odd]} {
    error "pin_order: pins without exactly one shape: [lrange $odd 0 7]"
  }
  if {[dict exists $edges inside]} {
    error "pin_order: pins off the edges: [lrange [lmap entry [dict get $edges inside] {lindex $entry 2}] 0 7]"
  }
  set rows {}
  dict for {name fields} $pins {
    lappend rows [concat $fields [list $name]]
  }
  set rows [lsort -index 0 [lsort -index 1 [lsort -integer -index 3 $rows]]]
  set channel [open $order_file w]
  puts $channel "# Written by scripts/pin_order.tcl (make pin-orders) from the routed $level; regenerate, do not edit"
  puts $channel "# Signal pins by interface: the edge, the layer and the place along the edge, counted"
  puts $channel "# from the west end of the north and south edges and from the south end of the east and"
  puts $channel "# west edges. Supply pins are held by the floorplan check."
  puts $channel [format "%-18s %-6s %-5s %5s  %s" interface edge layer order pin]
  foreach row $rows {
    lassign $row group edge layer place name
    puts $channel [format "%-18s %-6s %-5s %5d  %s" $group $edge $layer $place $name]
  }
  close $channel
  puts "pin_order: wrote [llength $rows] pins to $order_file"
  exit 0
}

# Read the committed order
set failures 0
proc result {name ok detail} {
  set detail [string trimright $detail]
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc some {items} {
  set shown [lrange $items 0 7]
  if {[llength $items] > 8} {
    lappend shown "and [expr {[llength $items] - 8}] more"
  }
  return [join $shown ", "]
}

set ordered [dict create]
set unparsed {}
set places [dict create]
set channel [open $order_file]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line] || [regexp {^interface\s+edge\s+layer\s+order\s+pin\s*$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(north|south|east|west)\s+(\S+)\s+([1-9]\d*)\s+(\S+)\s*$} $line -> group edge layer place name]
      || [dict exists $ordered $name] || [dict exists $places $edge,$place]} {
    lappend unparsed "line $number"
    continue
  }
  dict set ordered $name [list $group $edge $layer $place]
  dict set places $edge,$place $name
}
close $channel
result order_file [expr {[llength $unparsed] == 0 && [dict size $ordered] > 0}] \
  "[dict size $ordered] pins read, [llength $unparsed] lines unparsed or repeated [some $unparsed]"
result pin_shapes [expr {[llength $odd] == 0}] "[llength $odd] pins without exactly one shape [some $odd]"

# Pins missing from the layout, and pins that the order does not hold
set missing {}
foreach name [dict keys $ordered] {
  if {![dict exists $pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $ordered $name]} {
    lappend extra $name
  }
}
result pins_missing [expr {[llength $missing] == 0}] "[llength $missing] ordered pins not in the layout [some $missing]"
result pins_extra [expr {[llength $extra] == 0}] "[llength $extra] pins in the layout not in the order [some $extra]"

# Interface, edge and layer of each pin that both hold
set moved_edge {}
set moved_layer {}
set regrouped {}
set common_edge [dict create]
dict for {name fields} $ordered {
  if {![dict exists $pins $name]} {
    continue
  }
  lassign $fields group edge layer place
  lassign [dict get $pins $name] actual_group actual_edge actual_layer actual_place
  if {$group ne $actual_group} {
    lappend regrouped "$name in $actual_group, ordered in $group"
  }
  if {$edge ne $actual_edge} {
    lappend moved_edge "$name on $actual_edge, ordered on $edge"
    continue
  }
  if {$layer ne $actual_layer} {
    lappend moved_layer "$name on $actual_layer, ordered on $layer"
  }
  dict lappend common_edge $edge [list $place $actual_place $name]
}
result pin_interfaces [expr {[llength $regrouped] == 0}] "[llength $regrouped] pins in another interface [some $regrouped]"
result pin_edges [expr {[llength $moved_edge] == 0}] "[llength $moved_edge] pins on another edge [some $moved_edge]"
result pin_layers [expr {[llength $moved_layer] == 0}] "[llength $moved_layer] pins on another layer [some $moved_layer]"

# Order along each edge of the pins that both put there
set misplaced {}
set compared 0
dict for {edge entries} $common_edge {
  set by_order [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 2}]
  set by_layout [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 2}]
  foreach wanted $by_order found $by_layout {
    incr compared
    if {$wanted ne $found} {
      lappend misplaced "$edge: $found where the order has $wanted"
    }
  }
}
result pin_order [expr {[llength $misplaced] == 0 && $compared > 0}] \
  "$compared pins compared along their edges, [llength $misplaced] out of order [some $misplaced]"

if {$failures} {
  puts "pin_order: $level failed $failures checks against $order_file"
  exit 1
}
puts "pin_order: $level matches $order_file"
