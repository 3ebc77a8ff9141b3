# Bank detailed route
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl

open_stage grt $repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks and cure antennas
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/route.drc.rpt -verbose 1
report_routed route

report_stage route
save_stage route
