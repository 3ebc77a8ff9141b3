# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set kit $::env(KIT)
set root [file dirname [file dirname [file normalize [info script]]]]

# Floorplan targets of the specification
# The bank is sized for 62% routed, so placed it must stay under that: the clock tree and
# hold repair add about 2.5% of the partition later
set partition_utilization 62.0
set utilization_low 56.0
set utilization_high 62.0
set channel_limit 10.0
set tap_reach 30.0
set reserve_share [expr {1.0 / 3}]

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow's settings and the specification's routing limits
if {![info exists ::env(BLOCKS)]} {
  set ::env(BLOCKS) [file dirname [lindex [concat $::env(BLOCK_LEFS) .] 0]]
}
source $root/flow/$level/setup.tcl
set limits_file [open $root/signoff/$level.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# Read the placed design
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef [lindex [glob $kit/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
foreach macro $macro_masters {
  read_lef $kit/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "check_floorplan: $level from $::env(DEF)"

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Sort the instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $taps] taps, [llength $macros] macros"

# Every instance placed
set unplaced 0
foreach inst [concat $cells $taps $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Routing layers of the flow against the specification's
set signal_top [lindex [split $signal_layers -] 1]
result routing_layers [expr {$signal_top eq $limit_layer}] \
  "flow routes signals up to $signal_top, the specification allows $limit_layer"
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        lappend high_pins [$term getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $limit_layer [lrange $high_pins 0 4]"
result supply_pins [expr {[dict keys $supply_layers] eq $limit_supply_layer}] \
  "supply pins on [dict keys $supply_layers], the specification's supply layer is $limit_supply_layer"

# Edge of a signal pin: the die edge that its shape touches
proc pin_edge {term} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Scan: no plain flop left, and every scan enable fed from the scan_en port by buffers
set plain {}
set scan_flops 0
set unfed {}
set deepest 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    lappend plain [$inst getName]
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  set fed 0
  # Follow the buffers back to the port; the bound only stops a loop, since repair may
  # chain the scan enable's buffers along the spine
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] scan_en] >= 0} {
      set fed 1
      set deepest [expr {max($deepest, $depth)}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$fed} {
    lappend unfed [$inst getName]
  }
}
result scan_swap [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
result scan_enable [expr {[llength $unfed] == 0}] \
  "[llength $unfed] scan flops not fed from scan_en through buffers [lrange $unfed 0 4], at most $deepest buffers deep"

# Taps within reach of every cell in its row
set row_taps [dict create]
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend row_taps $y $x
}
set far 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set nearest 1e9
  if {[dict exists $row_taps $y]} {
    foreach tap_x [dict get $row_taps $y] {
      set nearest [expr {min($nearest, abs($tap_x - $x))}]
    }
  }
  if {[um $nearest] > $tap_reach} {
    incr far
  }
}
result taps [expr {$far == 0}] "$far cells over $tap_reach um from a tap in their row"

# Cells kept out of a box around each macro or bank
proc keep_out {name halo_x halo_y} {
  set inside 0
  foreach macro $::macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - round($halo_x * $::dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $::dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $::dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $::dbu)}]
    foreach inst $::cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
        incr inside
      }
    }
  }
  result $name [expr {$inside == 0}] "$inside cells within $halo_x x $halo_y um of a [expr {[llength $::macros] ? [[[lindex $::macros 0] getMaster] getName] : {macro}}]"
}

if {$level eq "tsb_bank"} {
  # Utilization of cells, taps and macros over the core
  set area 0
  foreach inst [concat $cells $taps $macros] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% placed, sized for %.0f%%, allowed %.0f to %.0f%%" $utilization $partition_utilization $utilization_low $utilization_high]

  # Macro columns: west column MY against the west edge, east column R0 against the east edge
  set west 0
  set east 0
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
      incr west
      if {$orientation ne "MY" || [$box xMin] != [$die xMin]} {
        lappend wrong "[$macro getName] $orientation"
      }
    } else {
      incr east
      if {$orientation ne "R0" || [$box xMax] != [$die xMax]} {
        lappend wrong "[$macro getName] $orientation"
      }
    }
  }
  result macro_columns [expr {[llength $macros] == 19 && $west == 10 && $east == 9}] \
    "[llength $macros] macros, $west in the west column and $east in the east"
  result macro_orientation [expr {[llength $wrong] == 0}] \
    "[llength $wrong] macros off their edge or not facing inward [lrange $wrong 0 3]"
  keep_out macro_keep_out $macro_halo_x $macro_halo_y

  # Every signal pin on the spine edge, on the pin layers
  set wrong {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[pin_edge $term] ne "north" || $layer ni $pin_layers} {
      lappend wrong "[$term getName] [pin_edge $term] $layer"
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] \
    "[llength $wrong] signal pins off the north edge or its layers $pin_layers [lrange $wrong 0 3]"
} else {
  # Banks: four a row, the south row R0 and the north row MX
  set rows [dict create south {} north {}]
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
      dict lappend rows south $macro
      set expected R0
    } else {
      dict lappend rows north $macro
      set expected MX
    }
    if {[$macro getOrient] ne $expected} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  result bank_rows [expr {[llength [dict get $rows south]] == 4 && [llength [dict get $rows north]] == 4}] \
    "[llength [dict get $rows south]] banks in the south row and [llength [dict get $rows north]] in the north"
  result bank_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] banks misoriented [lrange $wrong 0 3]"

  # Channels between banks and the die edge
  set widest 0.0
  foreach side {south north} {
    set edges [lsort -integer -index 0 [lmap macro [dict get $rows $side] {
      list [[$macro getBBox] xMin] [[$macro getBBox] xMax] [[$macro getBBox] yMin] [[$macro getBBox] yMax]}]]
    set previous [$die xMin]
    foreach edge $edges {
      set widest [expr {max($widest, [um [expr {[lindex $edge 0] - $previous}]])}]
      set previous [lindex $edge 1]
      if {$side eq "south"} {
        set widest [expr {max($widest, [um [expr {[lindex $edge 2] - [$die yMin]}]])}]
      } else {
        set widest [expr {max($widest, [um [expr {[$die yMax] - [lindex $edge 3]}]])}]
      }
    }
    set widest [expr {max($widest, [um [expr {[$die xMax] - $previous}]])}]
  }
  result channels [expr {$widest <= $channel_limit}] [format "widest channel or margin %.3f um, limit %.0f um" $widest $channel_limit]
  keep_out bank_keep_out $bank_halo_x $bank_halo_y

  # Interfaces on their edges
  set sides {mx_ west l2_ east lsu_ south tlb_ south ring_ north}
  set wrong {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    foreach {prefix side} $sides {
      if {[string match $prefix* $name] && [pin_edge $term] ne $side} {
        lappend wrong "$name [pin_edge $term]"
      }
    }
  }
  result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] interface pins off their edge [lrange $wrong 0 3]"

  # A third of the M7 tracks reserved by evenly spaced blockages over the whole die
  set strips {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend strips [list [$box xMin] [$box xMax]]
    }
  }
  set strips [lsort -integer -index 0 $strips]
  set blocked 0
  set pitches {}
  set previous ""
  foreach strip $strips {
    set blocked [expr {$blocked + [lindex $strip 1] - [lindex $strip 0]}]
    if {$previous ne ""} {
      dict set pitches [expr {[lindex $strip 0] - $previous}] 1
    }
    set previous [lindex $strip 0]
  }
  set share [expr {double($blocked) / [$die dx]}]
  result reserved_m7 [expr {[llength $strips] > 0 && $share >= $reserve_share && $share < $reserve_share + 0.01 && [dict size $pitches] == 1}] \
    [format "%d full-height %s strips block %.1f%% of the width at %d pitches" [llength $strips] $reserve_layer [expr {100 * $share}] [dict size $pitches]]
}

if {$failures} {
  puts "check_floorplan: $level failed $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
