# Checks and repairs of a routed stage

# Count the router's DRC violations, writing them to a report
proc router_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set channel [open $report]
  set count [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
  return $count
}

# Count router DRC violations, antennas and wiring faults, and time the extracted wires
proc report_routed {stage} {
  puts "$stage: router DRC violations [router_violations $::env(BUILD)/$stage.drc.rpt]"
  check_antennas -report_file $::env(BUILD)/$stage.antenna.rpt
  puts "$stage: wiring faults [check_wiring]"
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
  puts "$stage: worst hold [format %.1f [sta::worst_slack -min]] ps"
}

# Mend what the route left: antennas by diodes or bridges, then the router's markers, routing
# again on the standing wires until none is left or a round gains nothing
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
    finish_route
    detailed_route {*}$route_args
    set left [router_violations $::env(BUILD)/$stage.drc.rpt]
    if {$left >= $violations} {
      break
    }
    set violations $left
  }
}
