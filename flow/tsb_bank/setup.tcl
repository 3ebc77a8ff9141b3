# Bank partition settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl

set design tsb_bank
set_thread_count $::env(THREADS)

# Libraries
set vt_list {L SL}
set macro_masters {fakeram7_64x28}
set block_lefs {}
set block_libs {SS {} TT {} FF {}}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Outline, a whole number of rows and of 0.432 um (site, M3 and M5 pitches)
set site asap7sc7p5t
set bank_width 136.080
set bank_height 85.86

# Macro columns
set macro_pitch 6.21
set macro_halo_x 2.0
set macro_halo_y 1.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply grid. Twice the first M6 strap's offset equals the bank height plus the spine
# height, modulo the pitch, so that the mirrored north row's straps land on the south
# row's tracks at the top.
set rail_width 0.018
set m5_width 0.216
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m6_offset 2.565

# Pins and routing
set pin_layers {M5 M3}
set pin_margin 1.0

# Pins reach four M4 pitches in from the edge. The least M3 pin is shorter than one pitch,
# and in the mirrored north row the top's router then finds no via onto it.
set pin_length 0.192
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# Placement, with the buffer that meets each bare input port
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.70

# Scan chains, four on the core clock, stitched along bands of eight rows
set scan_domains [list [chain_ports clk 0 4]]
set scan_band 2.16

# Clock tree and the repairs after it, in picoseconds
set repair_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set clock_skew 25
set clock_slew 54
set hold_margin 5

# Delay cells for hold repair, which the blanket ban on weak cells otherwise keeps out
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock slew limit at the typical corner, checked on the finished layout
set clock_slew_limit 60

# Routing: M1 for pin access only, and the global router's share of each layer held back
set bottom_layer M1
set top_layer M6
set routing_adjustment 0.2

# Routed ECO aims, in picoseconds
set eco_setup_margin 0
set eco_hold_margin 0

# Finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set shift_sdc constraints/tsb_bank.shift.sdc
