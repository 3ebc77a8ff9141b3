# Bank partition, mission mode

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Test controls
# Hold scan shift off in mission mode, because the scan multiplexers then pass functional data only.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off as the top does in mission mode.
set_case_analysis 0 [get_ports scan_mode]

# Spine drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top registers to bank input registers, over the spine
set bank_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_mode}]]
set_input_delay {*}$core -max 515 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

# Bank output registers to top registers, through the return multiplexers
set_output_delay {*}$core -max 515 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
