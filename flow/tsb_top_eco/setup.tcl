# Functional ECO settings of the top
source [file join [file dirname [file dirname [file normalize [info script]]]] tsb_top setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/stages.tcl
source $::env(HOOKS)

# Checks and repairs of a routed stage as the release's, with the layout tool's own commands
# taken from the hook file
proc report_routed {stage} {
  puts "$stage: router DRC violations [router_violations $::env(BUILD)/$stage.drc.rpt]"
  check_antennas -report_file $::env(BUILD)/$stage.antenna.rpt
  puts "$stage: wiring faults [wiring_faults]"
  extract_routed $::env(KIT)/rcx_patterns.rules
  puts "$stage: worst hold [format %.1f [sta::worst_slack -min]] ps"
}

proc mend_routed {stage route_args} {
  set antennas [check_antennas]
  if {$antennas > 0} {
    puts "$stage: repairing $antennas antenna violations"
    repair_antennas -jumper_only
    detailed_route {*}$route_args
  }
  set violations [router_violations $::env(BUILD)/$stage.drc.rpt]
  while {$violations > 0} {
    puts "$stage: mending $violations router DRC violations"
    route_around_markers
    detailed_route {*}$route_args
    set left [router_violations $::env(BUILD)/$stage.drc.rpt]
    if {$left >= $violations} {
      break
    }
    set violations $left
  }
}

# Aims of the repair after the patch, as the release's routed ECO, in picoseconds
set patch_setup_margin $eco_setup_margin
set patch_hold_margin $eco_hold_margin

# Name of a cell or net of the netlist in the database
proc db_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $token 1 end]]
  }
  return $token
}

# Hold every placed cell but those given, so that legalization moves only these
proc lock_others {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off the given nets, so that the routers lay them again
proc open_nets {names} {
  set block [ord::get_db_block]
  set opened 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  return $opened
}

# Open the given stage at the repair corners with the built tree
proc open_eco_stage {path} {
  global repair_corners signal_layers clock_layers
  read_corners $repair_corners
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_layout_rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_slack {stage when} {
  extract_routed $::env(KIT)/rcx_patterns.rules
  puts [format "%s: %s, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $stage $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Scan twin of a plain flop, as the scan swap takes it: same drive and threshold
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "patch: no scan twin for $master_name"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Place the given cells by the pins that they join. Each net pulls a cell to the middle of
# its other pins, and the passes are repeated so that a string of new cells spreads along
# the line between its placed ends rather than piling up at the first cell's place. A net
# into a register's data pin pulls its driver as hard as all the driver's inputs together,
# so that a wide gate at the end of a path sits at the register and not among its inputs.
proc place_new_cells {names} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach name $names {
    dict set moving [$block findInst $name] 1
  }

  # Sum the pins of each net that stay where they are
  set fixed [dict create]
  set nets_of [dict create]
  set weights_of [dict create]
  foreach inst [dict keys $moving] {
    set nets {}
    set weights {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend nets $net
      set weight 1
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]] \
              && [[$other getMTerm] getName] eq "D"} {
            set weight 0
          }
        }
      }
      lappend weights $weight
      if {[dict exists $fixed $net]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [$net getITerms] {
        if {[dict exists $moving [$other getInst]]} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      dict set fixed $net [list $sum_x $sum_y $count]
    }
    set inputs [expr {max(1, [llength $nets] - 1)}]
    dict set nets_of $inst $nets
    dict set weights_of $inst [lmap weight $weights {expr {$weight ? 1 : $inputs}}]
  }

  # Move every cell to the mean of its nets' middles, from the last pass's places
  set position [dict create]
  for {set pass 0} {$pass < 40} {incr pass} {
    set pull [dict create]
    dict for {inst place} $position {
      lassign $place x y
      foreach net [dict get $nets_of $inst] {
        set pull_x 0.0
        set pull_y 0.0
        set pull_count 0
        if {[dict exists $pull $net]} {
          lassign [dict get $pull $net] pull_x pull_y pull_count
        }
        dict set pull $net [list [expr {$pull_x + $x}] [expr {$pull_y + $y}] [expr {$pull_count + 1}]]
      }
    }
    set next [dict create]
    foreach inst [dict keys $moving] {
      set total_x 0.0
      set total_y 0.0
      set total_weight 0
      foreach net [dict get $nets_of $inst] weight [dict get $weights_of $inst] {
        lassign [dict get $fixed $net] sum_x sum_y count
        if {[dict exists $pull $net]} {
          lassign [dict get $pull $net] pull_x pull_y pull_count
          if {[dict exists $position $inst]} {
            lassign [dict get $position $inst] own_x own_y
            set pull_x [expr {$pull_x - $own_x}]
            set pull_y [expr {$pull_y - $own_y}]
            incr pull_count -1
          }
          set sum_x [expr {$sum_x + $pull_x}]
          set sum_y [expr {$sum_y + $pull_y}]
          incr count $pull_count
        }
        if {$count > 0} {
          set total_x [expr {$total_x + $weight * $sum_x / $count}]
          set total_y [expr {$total_y + $weight * $sum_y / $count}]
          incr total_weight $weight
        }
      }
      if {$total_weight} {
        dict set next $inst [list [expr {$total_x / $total_weight}] [expr {$total_y / $total_weight}]]
      }
    }
    set position $next
  }

  foreach inst [dict keys $moving] {
    if {![dict exists $position $inst]} {
      error "patch: [$inst getName] joins no placed pin"
    }
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  puts "patch: [dict size $moving] cells placed by their pins"
}

# Root of a flop's clock: the clock port, or the first clock gate met going up the tree
# through buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return port:[[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return gate:[$driver getName]
    }
    if {![regexp {^(BUF|HB)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc distance {first_x first_y second_x second_y} {
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# Clock a new flop from the leaf of the nearest flop whose clock has the same root, so that
# it shares that flop's clock and enable. Returns the leaf net.
proc join_clock {inst root} {
  if {[string match gate:* $root]} {
    set root gate:[string map {\[ \\\[ \] \\\]} [string range $root 5 end]]
  }
  lassign [[$inst findITerm D] getAvgXY] found x y
  set flops {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]} {
      lassign [$other getLocation] other_x other_y
      lappend flops [list [distance $x $y $other_x $other_y] $other]
    }
  }
  foreach entry [lsort -real -index 0 $flops] {
    lassign $entry gap neighbour
    if {[clock_root $neighbour] ne $root} {
      continue
    }
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    if {[clock_root $inst] ne $root} {
      error "patch: [$inst getName] reads [clock_root $inst] from [$leaf getName], not $root"
    }
    puts [format "patch: %s clocked from leaf %s of %s, %.1f um away, root %s" [$inst getName] [$leaf getName] \
      [$neighbour getName] [expr {$gap / 1000.0}] $root]
    return [$leaf getName]
  }
  error "patch: no flop on $root for [$inst getName]"
}

# Link a new flop into the chain of its clock where it lengthens the chain least: its scan
# input takes the link into the next flop, whose scan input then takes the new flop's
# output, and its scan enable comes from that flop's net. Returns the nets changed.
proc join_chain {inst} {
  set clock [clock_source $inst]
  lassign [[$inst findITerm SI] getAvgXY] found x y
  set best ""
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set link [[$other findITerm SI] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [clock_source $other] ne $clock} {
      continue
    }
    lassign [$driver getAvgXY] found from_x from_y
    lassign [[$other findITerm SI] getAvgXY] found to_x to_y
    set cost [expr {[distance $from_x $from_y $x $y] + [distance $x $y $to_x $to_y] \
      - [distance $from_x $from_y $to_x $to_y]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $other $link [$driver getInst]]
    }
  }
  if {$best eq ""} {
    error "patch: no chain on $clock for [$inst getName]"
  }
  lassign $best cost next link previous
  set output [[$inst findITerm QN] getNet]
  set enable [[$next findITerm SE] getNet]
  [$inst findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  [$inst findITerm SE] connect $enable
  puts [format "patch: %s linked into the %s chain after %s and before %s, %.1f um longer, scan enable %s" \
    [$inst getName] $clock [$previous getName] [$next getName] [expr {$cost / 1000.0}] [$enable getName]]
  return [list [$link getName] [$output getName] [$enable getName]]
}

# Follow each chain from its scan input port through flops and buffers to its scan output
# port, and write the chain list that the scan shift reads
proc write_chains {domains path} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "# chain input output clock length first last"
  foreach domain $domains {
    lassign $domain clock inputs outputs
    foreach input $inputs output $outputs {
      set net [[$block findBTerm $input] getNet]
      set flops {}
      while 1 {
        set next {}
        set ended 0
        set reached [list $net]
        for {set index 0} {$index < [llength $reached]} {incr index} {
          set current [lindex $reached $index]
          foreach port [$current getBTerms] {
            if {[$port getName] eq $output} {
              set ended 1
            }
          }
          foreach iterm [$current getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
              lappend next [$iterm getInst]
            } elseif {[regexp {^(BUF|HB)} $master_name] && [$iterm isInputSignal]} {
              set buffered [[[$iterm getInst] findITerm Y] getNet]
              if {$buffered ne "NULL" && $buffered ni $reached} {
                lappend reached $buffered
              }
            }
          }
        }
        if {$ended + [llength $next] != 1} {
          error "chain $input: [llength $next] scan inputs and $ended ends after [llength $flops] flops"
        }
        if {$ended} {
          break
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
        if {[llength $flops] > 100000} {
          error "chain $input does not end"
        }
      }
      puts $out [format "%s %s %s %d %s %s" $input $output $clock [llength $flops] [[lindex $flops 0] getName] \
        [[lindex $flops end] getName]]
      puts "patch: chain $input to $output on $clock, [llength $flops] flops"
    }
  }
  close $out
}
