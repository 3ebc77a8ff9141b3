# Top level settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/design.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl

set design tsb_top
set_thread_count $::env(THREADS)

# Libraries, with the placed bank's abstract
set vt_list {L SL}
set macro_masters {fakeram7_64x28}
set bank_master tsb_bank
set block_lefs [list $::env(BLOCKS)/$bank_master.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $::env(BLOCKS)/${bank_master}_$corner.lib]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Outline: margins and channels of 14 x 0.432 um keep bank pins on the top's tracks,
# and the margins of 23 rows keep the rows on the die's row grid
set site asap7sc7p5t
set edge_margin_x 6.048
set edge_margin_y 6.21
set channel 6.048
set spine_rows 381
set bank_columns 4

# Keep-outs around the banks, in whole rows against the spine
set bank_halo_x $channel
set bank_halo_y 0.54

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply grid: spine straps on the banks' M6 tracks, M8 midway between M6 straps so
# that the M6 to M9 via stacks pass it, M9 pairs between the reserved M7 strips, and
# stacks of two cut columns to spare M7 tracks
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_spacing 1.1
set stack_columns 2
# The wide M6 to M7 via rule sets its cuts 34 nm apart across the strap, where the rules
# want 45 nm: the stacks take the plain rule's cuts on the pitch above
set wide_via_rules {.*widePWR.*}

# Reserved M7: a third of the tracks, in strips of 51 tracks every 150, because strips of 50
# leave the last 35 tracks of the die open and fall 12 tracks short of a third
set reserve_layer M7
set reserve_tracks 51
set reserve_period 150

# Pins and routing
set side_pin_layers {M4 M6}
set edge_pin_layers {M7}
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# Placement, with the buffer that meets each bare input port
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.70

# Scan chains of the top's own flops, four on the core clock and one on the ring clock. The
# banks' chains pass through the top on chains 0 to 31.
set scan_domains [list [chain_ports clk 32 4] [chain_ports ring_clk 36 1]]
set scan_band 2.16

# Clock tree and the repairs after it, in picoseconds
set repair_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 25
# Build the tree for 54 ps at the registers, as the bank's, and keep its cells at most
# 60 um apart. The tree's slew aim holds only at the registers, and routed trunks of 110 um
# from one buffer to the next read 67 to 132 ps at TT.
set clock_slew 54
set clock_buffer_distance 60
set hold_margin 5

# Delay cells for hold repair, which the blanket ban on weak cells otherwise keeps out
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Clock slew limit at the typical corner, checked on the finished layout
set clock_slew_limit 60

# Routing: M1 for pin access only, and M7 above the banks. The spine's buses need every
# track that the router counts, so no layer is held back at global route.
set bottom_layer M1
set top_layer M7
set routing_adjustment 0

# Routed ECO aims, in picoseconds. Timed flat or one corner a session, the routed top of
# run 011 read up to 5 ps worse in setup than the flow's three-corner session, and fast
# hold came to 0 ps flat.
set eco_setup_margin 15
set eco_hold_margin 5

# Finish
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set shift_sdc constraints/tsb_top.shift.sdc
