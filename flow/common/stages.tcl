# Layout stages shared by both levels

# Place at the real clock, with the level's clock settings read from clock_settings
proc place_stage {clock_settings} {
  global place_density port_buffer
  open_stage floorplan
  uplevel #0 [list source $clock_settings]

  # Timing-driven global placement at the real clock
  global_placement -timing_driven -density $place_density

  # Buffer every input that meets logic directly
  buffer_bare_inputs $port_buffer {clk ring_clk}

  # Repair slew, load and fanout. The scan enable's case analysis is lifted meanwhile,
  # because repair leaves a net held constant unbuffered and the enable needs a tree.
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # Repair setup on the placed wires, so that the paths left are those of the logic
  repair_timing -setup

  # Legalize
  detailed_placement
  check_placement
  estimate_parasitics -placement

  report_stage place
  save_stage place
}

# Stitch the chains through the placed flops. The clock tree stage orders them again by
# leaf, and buffers the links to the ports.
proc scan_stage {clock_settings} {
  global scan_domains scan_band
  open_stage place
  uplevel #0 [list source $clock_settings]

  stitch_scan_chains $scan_domains $scan_band $::env(BUILD)/scan_chains.txt
  check_placement
  estimate_parasitics -placement

  report_stage scan
  save_stage scan
}

# Finish a built tree: order the chains by leaf, time the ports from the tree, repair and
# legalize
proc finish_clock_tree {} {
  global scan_domains scan_band clock_wire_layer hold_margin

  # Order each chain again by leaf of the tree, so that few links cross between leaves
  stitch_scan_chains $scan_domains $scan_band $::env(BUILD)/scan_chains.txt 1

  # Read the constraints again, so that the port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_wire_rc -clock -layer $clock_wire_layer

  estimate_parasitics -placement
  repair_after_tree $hold_margin
  detailed_placement
  check_placement
  estimate_parasitics -placement

  report_tree cts
}

# Route on the gcell grid with the given share of each layer held back, repair on the
# routed wires and route the nets that changed
proc grt_stage {adjustment} {
  global repair_corners clock_wire_layer signal_layers clock_layers hold_margin
  open_stage cts $repair_corners
  set_wire_rc -clock -layer $clock_wire_layer
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$adjustment > 0} {
    set_global_routing_layer_adjustment $signal_layers $adjustment
  }

  # Route on the gcell grid, stopping on overflow
  global_route -congestion_report_file $::env(BUILD)/grt.congestion.rpt -verbose

  # Repair timing on the routed wires, and route the nets that changed. The limits were
  # repaired on the tree; repairing them again on global routes buffered 40,000 nets of the
  # top against crosstalk over the banks and overflowed.
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_after_tree $hold_margin 0
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  report_tree grt
  report_stage grt
  save_stage grt
}

# Route on the tracks and cure antennas
proc route_stage {} {
  global repair_corners signal_layers clock_layers bottom_layer top_layer
  open_stage grt $repair_corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(BUILD)/route.drc.rpt -verbose 1
  report_routed route

  report_stage route
  save_stage route
}

# Count pins over their slew or load limit at every corner loaded
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Repair what the extracted wires still miss, routing each round's changes again
proc eco_stage {} {
  global repair_corners signal_layers clock_layers bottom_layer top_layer
  global eco_setup_margin eco_hold_margin
  open_stage route $repair_corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set extraction [list -ext_model_file $::env(KIT)/rcx_patterns.rules]
  extract_parasitics -for_timing {*}$extraction

  set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: before, WNS %.1f ps, worst hold %.1f ps" $setup $hold]
  if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    repair_routed_timing -extract_args $extraction -setup_margin $eco_setup_margin \
      -hold_margin $eco_hold_margin -route_args $route_args
  }

  # Mend slew and load on the scan enable's tree. The mission constraints hold the scan
  # ports constant, so no repair above sees its routed slew, while sign-off judges it.
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  set over [limit_violations]
  if {$over > 0} {
    puts "eco: $over slew and load violations with the scan ports free"
    repair_routed_timing -skip_hold -extract_args $extraction -setup_margin $eco_setup_margin \
      -design_args {-slew_margin 5 -cap_margin 5} -route_args $route_args
    puts "eco: [limit_violations] slew and load violations left with the scan ports free"
  }
  set_case_analysis 0 $scan_ports

  # Mend antennas and router violations left on the routed database
  mend_routed eco $route_args

  report_routed eco
  report_stage eco
  save_stage eco
}

# Fill, check the clock trees of the given ports in both modes, and write the finished
# database and hand-off views. The clock pins of the masters given must be clocked
# through buffers alone.
proc final_stage {clock_ports ungated_masters {previous eco}} {
  global filler_cells shift_sdc clock_slew_limit
  open_stage $previous {SS TT FF}
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  if {[llength $ungated_masters]} {
    check_ungated_clocks $ungated_masters clk
  }

  # Fill the rows
  filler_placement $filler_cells
  global_connect
  check_placement

  report_routed final
  report_stage final

  # Count supply pins of cells and blocks that no net reaches
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts "final: unconnected supply pins $unconnected"
  set slew_over [check_clock_slew final func $clock_ports $clock_slew_limit TT]

  # Count slew and load violations with the scan ports free, as sign-off judges them
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  set limits_over [limit_violations]
  puts "final: $limits_over slew and load violations with the scan ports free"
  report_check_types -max_slew -max_capacitance -violators > $::env(BUILD)/final.limits.rpt
  set_case_analysis 0 $scan_ports

  # Hold of the shift paths, whose scan enable the mission constraints hold off. The
  # mission constraints' exceptions stay loaded beneath the shift constraints, so the
  # shift setup figure of this session is not read; sign-off times each mode alone.
  read_sdc $shift_sdc
  puts [format "final: shift mode worst hold %.1f ps" [sta::worst_slack -min]]
  incr slew_over [check_clock_slew final shift $clock_ports $clock_slew_limit TT]

  # Stop before saving where a clock pin is over the limit, so that the stage runs again
  if {$slew_over > 0} {
    error "final: $slew_over clock tree pins over $clock_slew_limit ps at TT"
  }
  if {$limits_over > 0} {
    error "final: $limits_over pins over their slew or load limit, listed in final.limits.rpt"
  }

  write_verilog $::env(BUILD)/final.v
  write_spef $::env(BUILD)/final.spef
  save_stage final
}
