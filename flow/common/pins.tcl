# Edge pin placement

# Collect the spans of one layer that pins must keep clear of along an edge
proc blocked_spans {layer_name vertical} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          lappend spans [list [$box xMin] [$box xMax]]
        } else {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$vertical} {
      lappend spans [list [$box xMin] [$box xMax]]
    } else {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  return $spans
}

# Place ports in the given order along one edge, spread evenly from begin to end (um). A
# length (um) above zero sets how far each pin reaches in from the edge.
proc place_edge_pins {ports edge layers begin end {length 0}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical [expr {$edge in {north south}}]

  # Free tracks of each layer within the stretch
  set free [dict create]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set spans [blocked_spans $layer_name $vertical]
    set tracks {}
    set first [expr {max(0, int(ceil(($begin * $dbu - $origin) / double($step))))}]
    for {set k $first} {$k < $count} {incr k} {
      set position [expr {$origin + $k * $step}]
      if {$position > $end * $dbu} {
        break
      }
      set clear 1
      foreach span $spans {
        if {$position + $half > [lindex $span 0] && $position - $half < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend tracks $position
      }
    }
    dict set free $layer_name $tracks
  }

  # Hand out tracks in order, cycling through the layers
  set layer_count [llength $layers]
  set per_layer [expr {int(ceil([llength $ports] / double($layer_count)))}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % $layer_count}]]
    set tracks [dict get $free $layer_name]
    set slot [expr {$index / $layer_count}]
    if {$per_layer > [llength $tracks]} {
      error "$edge edge: [llength $tracks] free $layer_name tracks for $per_layer pins"
    }
    set track [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / double($per_layer))}]]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    set size {}
    if {$length > 0} {
      set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
      set size [list -pin_size [expr {$vertical ? [list $width $length] : [list $length $width]}]]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary {*}$size
    incr index
  }
  puts "pins: [llength $ports] on the $edge edge from $begin to $end um on $layers"
}
