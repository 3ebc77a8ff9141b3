# Bank partition placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/stages.tcl

place_stage [file join [file dirname [info script]] clock.tcl]
