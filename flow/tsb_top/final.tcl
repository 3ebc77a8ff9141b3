# Top level finished database and hand-off views
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/stages.tcl

final_stage {clk ring_clk} {} access
