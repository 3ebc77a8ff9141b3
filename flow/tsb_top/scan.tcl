# Top level scan chains
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl

open_stage place
source [file join [file dirname [info script]] clock.tcl]

# Stitch the chains through the placed flops. The clock tree stage orders them again by
# leaf, and buffers the links to the ports.
stitch_scan_chains $scan_domains $scan_band $::env(BUILD)/scan_chains.txt
check_placement
estimate_parasitics -placement

report_stage scan
save_stage scan
