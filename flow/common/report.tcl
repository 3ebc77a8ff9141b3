# Placed timing and area reports

# Report setup timing, the worst paths and the area of a placed stage
proc report_stage {stage} {
  set report $::env(BUILD)/$stage.timing.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts "$stage: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_design_area

  # Share of SLVT cells among the logic cells
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "$stage: %d cells, SLVT %.1f%%" $logic [expr {100.0 * $slvt / max(1, $logic)}]]
  puts "$stage: paths in $report"
}

# Pins of the clock trees from the given ports: each buffer, inverter and clock gate on the
# way, and the clock pins where the trees end
proc clock_tree_pins {ports} {
  set block [ord::get_db_block]
  set pins {}
  set seen [dict create]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      set next [$output getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend pending $next
      }
    }
  }
  return [lsort -unique $pins]
}

# Read the slew at every clock tree pin in each corner of the mode loaded, write them to a
# report, and return the number of pins over the limit in the judged corner
proc check_clock_slew {stage mode ports limit judged_corner} {
  set pins [clock_tree_pins $ports]
  set over 0
  foreach corner {SS TT FF} {
    set report $::env(BUILD)/$stage.clock_slew_${mode}_$corner.rpt
    file delete $report
    foreach pin $pins {
      report_slews -scenes $corner -digits 2 [get_pins $pin] >> $report
    }

    # Take the worst of rise and fall at each pin
    set worst 0
    set worst_pin ""
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+) \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> pin rise fall]} {
        continue
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
      if {$slew > $limit} {
        incr count
      }
    }
    close $channel
    puts [format "$stage: clock slew $mode $corner worst %.1f ps at %s, %d of %d pins over %.0f ps" \
      $worst $worst_pin $count [llength $pins] $limit]
    if {$corner eq $judged_corner} {
      incr over $count
    }
  }
  return $over
}
