# Bank clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/clock_tree.tcl

open_stage scan $repair_corners
set_wire_rc -clock -layer $clock_wire_layer

# Build the register tree without the SRAMs. A macro tree of its own would clock the SRAMs
# far ahead of the registers and cost hold buffers on every macro input.
set sram_clocks [detach_clock_pins $macro_masters clk]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew -max_slew $clock_slew
hang_on_leaves $sram_clocks

# Order each chain again by leaf of the tree, so that few links cross between leaves
stitch_scan_chains $scan_domains $scan_band $::env(BUILD)/scan_chains.txt 1

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer

repair_after_tree $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_tree cts
report_stage cts
save_stage cts
