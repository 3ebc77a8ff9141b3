# Top level global route
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/stages.tcl

grt_stage $routing_adjustment
