# Top level functional patch
source [file join [file dirname [info script]] setup.tcl]

open_eco_stage $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
report_slack patch "release 1.0"

# Read the patch: new registers and cells with their pins, and pins that move to another net
set registers {}
set cells {}
set moves {}
set channel [open $::env(PATCH)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
    "" {}
    default { error "patch: cannot read '$line'" }
  }
}
close $channel
puts "patch: [llength $registers] registers and [llength $cells] cells to add, [llength $moves] pins to move"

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

# Add each register as the scan flop that the scan swap gives its flop, under the name that
# synthesis gave it. Its clock, scan input and scan enable are joined once it is placed.
set added [dict create]
set added_registers {}
foreach entry $registers {
  lassign $entry token master_name root pins
  set scan_name [scan_twin $master_name]
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "patch: no scan flop $scan_name for $master_name"
  }
  set name [db_name $token]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_token} $pins {
    [$inst findITerm $pin] connect [patch_net $net_token]
  }
  dict set added $name 1
  lappend added_registers [list $inst $root]
  puts "patch: register $name as $scan_name on $root"
}

# Add the cells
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
set gone [dict create]
set swept_masters [dict create]
while {[llength $left]} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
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
  dict set gone $net 1
  odb::dbNet_destroy $net
  incr removed
}
puts "patch: [dict size $added] cells added, $removed cells swept"
dict for {master count} $swept_masters {
  puts "patch: swept $count $master"
}

# Place the new cells and registers where the placed pins that they join pull them
place_new_cells [dict keys $added]

# Legalize the new cells alone
set held [lock_others $added]
detailed_placement
release_held $held
check_placement

# Clock each new register from the leaf of the nearest flop with the same clock and gate,
# and link it into the chain between the nearest flop and the one before it
foreach entry $added_registers {
  lassign $entry inst root
  set leaf [join_clock $inst $root]
  dict set touched $leaf 1
  foreach net [join_chain $inst] {
    dict set touched $net 1
  }
}

# Write the chain list that the scan shift reads
write_chains $scan_domains $::env(BUILD)/scan_chains.txt

# Route the changed nets on the grid
puts "patch: [open_nets [dict keys $touched]] routed nets opened, [dict size $touched] nets changed"
global_route -end_incremental

# Time the patch on the grid routes, before any repair
estimate_parasitics -global_routing
puts [format "patch: on the grid routes, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $::env(BUILD)/patch.timing.rpt

set channel [open $::env(BUILD)/patch.nets w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

save_stage patch
