# Bank finished database and hand-off views
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/stages.tcl

final_stage clk $macro_masters
