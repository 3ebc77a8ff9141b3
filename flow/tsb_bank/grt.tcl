# Bank global route
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/clock_tree.tcl

open_stage cts $repair_corners
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route on the gcell grid, stopping on overflow
global_route -congestion_report_file $::env(BUILD)/grt.congestion.rpt -verbose

# Repair on the routed wires, and route the nets that changed
global_route -start_incremental
estimate_parasitics -global_routing
repair_after_tree $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tree grt
report_stage grt
save_stage grt
