# Bank routed ECO
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/stages.tcl

eco_stage
