# Bank routed ECO
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl

open_stage route $repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction [list -ext_model_file $::env(KIT)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction

# Repair what the extracted wires still miss, routing each round's changes again
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before, WNS %.1f ps, worst hold %.1f ps" $setup $hold]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  repair_routed_timing -extract_args $extraction -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin -route_args $route_args
}

# Mend antennas and router violations left on the routed database
mend_routed eco $route_args

report_routed eco
report_stage eco
save_stage eco
