# Top level finished database and hand-off views
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl

open_stage eco $repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

report_routed final
report_stage final

# Hold of the shift paths, whose scan enable the mission constraints hold off
read_sdc $shift_sdc
puts [format "final: shift mode worst hold %.1f ps, WNS %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

write_verilog $::env(BUILD)/final.v
write_spef $::env(BUILD)/final.spef
save_stage final
