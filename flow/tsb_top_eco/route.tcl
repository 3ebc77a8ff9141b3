# Top level route of the patched nets
source [file join [file dirname [info script]] setup.tcl]

open_eco_stage $::env(BUILD)/patch.odb
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_args -output_drc $::env(BUILD)/route.drc.rpt -verbose 1
mend_routed route $route_args
report_routed route
report_slack route "patched and routed"
report_stage route
save_stage route
