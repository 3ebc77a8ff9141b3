# Bank clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/stages.tcl

open_stage scan $repair_corners
set_wire_rc -clock -layer $clock_wire_layer

# Build the register tree without the SRAMs, then clock each SRAM by a buffer of its own
# from the ungated tree, one level above the nearest leaf. A gated leaf would stop the SRAM
# with its register, and the 25 fF clock pin on a leaf of registers breaks the slew limit.
set sram_clocks [detach_clock_pins $macro_masters clk]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew -max_slew $clock_slew
clock_from_ungated_tree $sram_clocks clk $macro_clock_buffer
check_ungated_clocks $macro_masters clk

finish_clock_tree
report_stage cts
save_stage cts
