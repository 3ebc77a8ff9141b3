# Top level clock tree
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/stages.tcl

open_stage scan $repair_corners
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree for the top's registers and the eight banks' clock pins. The tree builder
# balances each bank pin against the insertion delay that the bank's timing view gives.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew -max_slew $clock_slew
finish_clock_tree

# Report the clock arrival at each bank's pin, beside the latency of the registers
foreach pin [get_pins u_bank*/clk] {
  report_arrival -scene SS $pin
}
report_stage cts
save_stage cts
