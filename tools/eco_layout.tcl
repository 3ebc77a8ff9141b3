# Layout tool commands of the functional ECO

# Extract the routed wires for timing
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Count the wiring faults of the routed nets
proc wiring_faults {} {
  return [check_wiring]
}

# Route again around the router's markers, keeping the standing wires
proc route_around_markers {} {
  finish_route
}
