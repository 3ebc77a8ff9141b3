# Top level repair after the patch
source [file join [file dirname [info script]] setup.tcl]

open_eco_stage $::env(BUILD)/route.odb
set block [ord::get_db_block]
report_slack repair before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
set over [limit_violations]
set_case_analysis 0 $scan_ports
puts "repair: $over slew and load violations with the scan ports free"

if {$setup < $patch_setup_margin || $hold < $patch_hold_margin || $over > 0} {
  # Note each cell's size, to find what the repair changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Hold every cell and net that the patch did not touch, so that the repairs stay on the
  # patch's cells, the drivers of its nets and those nets. Unheld, a repair of the whole top
  # resized 53,639 cells and routed 14,563 nets again.
  set open_nets [dict create]
  set channel [open $::env(BUILD)/patch.nets]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set open_nets $name 1
    }
  }
  close $channel
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[string match eco_cell_* [$inst getName]]} {
      dict set free [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set open_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $open_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "repair: [dict size $free] cells and [dict size $open_nets] nets free, [llength $held_cells] cells held"

  # Mend slew and load first, with the scan ports free as sign-off judges them, because the
  # patch's cells come from synthesis at their smallest sizes
  global_route -start_incremental
  estimate_parasitics -global_routing
  unset_case_analysis $scan_ports
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 $scan_ports
  repair_timing -setup -setup_margin $patch_setup_margin -repair_tns 100
  puts [format "repair: held to the patch, WNS %.1f ps on the grid routes" [sta::worst_slack -max]]

  # Free the logic cells and nets of the paths that still miss, which run through cells that
  # the patch did not touch, and repair setup again. Each of these cells that the repair
  # resizes or buffers is an exception of the frozen layout.
  if {[sta::worst_slack -max] < $patch_setup_margin} {
    set path_cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $patch_setup_margin] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL" && [$inst isDoNotTouch] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] \
            && ![string match clkbuf* [$inst getName]] && ![[$inst getMaster] isBlock]} {
          dict set path_cells $inst 1
        }
      }
    }
    set path_nets [dict create]
    foreach inst [dict keys $path_cells] {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
          $net setDoNotTouch 0
          dict set path_nets $net 1
        }
      }
    }
    set held_cells [lmap inst $held_cells {expr {[dict exists $path_cells $inst] ? [continue] : $inst}}]
    set held_nets [lmap net $held_nets {expr {[dict exists $path_nets $net] ? [continue] : $net}}]
    puts "repair: [dict size $path_cells] cells of late paths freed"
    repair_timing -setup -setup_margin $patch_setup_margin -repair_tns 100
    puts [format "repair: with the late paths free, WNS %.1f ps on the grid routes" [sta::worst_slack -max]]
  }
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $patch_hold_margin
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # Legalize the new and resized cells alone, and route their nets again
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set held [lock_others $changed]
  detailed_placement
  release_held $held
  check_placement
  set nets [dict create]
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  puts "repair: [dict size $changed] cells added or resized, [open_nets [dict keys $nets]] routed nets opened"
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "repair: on the grid routes, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  detailed_route {*}$route_args -output_drc $::env(BUILD)/repair.drc.rpt -verbose 1
  mend_routed repair $route_args
  report_routed repair
  report_slack repair after
}

report_stage repair
save_stage repair
