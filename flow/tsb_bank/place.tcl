# Bank partition placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl

open_stage floorplan
source [file join [file dirname [info script]] clock.tcl]

# Timing-driven global placement at the real clock
global_placement -timing_driven -density $place_density

# Buffer every input that meets logic directly
buffer_bare_inputs $port_buffer {clk ring_clk}

# Repair slew, load and fanout. The scan enable's case analysis is lifted meanwhile,
# because repair leaves a net held constant unbuffered and the enable needs a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed wires, so that the paths left are those of the logic
repair_timing -setup

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
