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
set bank_width 121.824
set bank_height 89.1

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
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m6_offset 2.97

# Pins and routing
set pin_layers {M5 M3}
set pin_margin 1.0
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# Placement
set place_density 0.70
