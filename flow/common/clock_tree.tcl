# Clock tree steps shared by both levels

# Take the clock pins of the given masters off their nets, and return the pins
proc detach_clock_pins {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend detached $iterm
      }
    }
  }
  puts "clock tree: [llength $detached] $pin_name pins taken off the clock for the tree"
  return $detached
}

# Hang each pin on the register tree, on the leaf net whose driver is nearest
proc hang_on_leaves {pins} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lappend leaves [list $net {*}[$driver getAvgXY]]
    }
  }
  if {![llength $leaves]} {
    error "no leaf net of the register tree found"
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
  }
  puts "clock tree: [llength $pins] pins hung on [llength $leaves] leaf nets"
}

# Repair setup and then hold at every corner loaded. The scan enable's case analysis is
# lifted for hold, so that the shift paths from each flop to the next get their delay too.
proc repair_after_tree {hold_margin} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
}

# Report the tree's skew and the worst hold
proc report_tree {stage} {
  report_clock_skew > $::env(BUILD)/$stage.skew.rpt
  report_clock_skew -hold >> $::env(BUILD)/$stage.skew.rpt
  puts "$stage: worst hold [format %.1f [sta::worst_slack -min]] ps"
}
