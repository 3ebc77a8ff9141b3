# Top level functional patch
source [file join [file dirname [info script]] setup.tcl]

open_eco_stage $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
report_slack patch "release 1.0"

# Read the patch: new cells with their pins, and pins that move to another net
set cells {}
set moves {}
set channel [open $::env(PATCH)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    cell { lappend cells [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
    "" {}
    default { error "patch: cannot read '$line'" }
  }
}
close $channel
puts "patch: [llength $cells] cells to add, [llength $moves] pins to move"

remove_fillers
global_route -start_incremental

# Find a net of the netlist, or make a net of the patch
set touched [dict create]
proc patch_net {token} {
  global block touched
  set name [db_name $token]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "patch: no net $name in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name 1
  return $net
}

# Add the cells
set added [dict create]
foreach entry $cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  dict set added $name 1
}

# Move the pins, keeping the nets that they leave
set left {}
foreach entry $moves {
  lassign $entry cell_token pin token
  set inst [$block findInst [db_name $cell_token]]
  if {$inst eq "NULL"} {
    error "patch: no cell [db_name $cell_token]"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend left $old
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [patch_net $token]
}

# Sweep the logic that drives nothing now, back from the nets that lost their loads
set removed 0
set swept_masters [dict create]
while {[llength $left]} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      dict set touched [$input getName] 1
      lappend left $input
    }
  }
  dict incr swept_masters [$master getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed
}
puts "patch: [dict size $added] cells added, $removed cells swept"
dict for {master count} $swept_masters {
  puts "patch: swept $count $master"
}

# Start each new cell at the middle of the pins that it joins, inputs first as written
foreach entry $cells {
  set inst [$block findInst [lindex $entry 0]]
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      if {$found} {
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {!$count} {
    error "patch: [$inst getName] joins no placed pin"
  }
  $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set held [lock_others $added]
detailed_placement
release_held $held
check_placement

# Route the changed nets on the grid
puts "patch: [open_nets [dict keys $touched]] routed nets opened, [dict size $touched] nets changed"
global_route -end_incremental

set channel [open $::env(BUILD)/patch.nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

save_stage patch
