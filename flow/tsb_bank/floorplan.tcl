# Bank partition floorplan
source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_layout_rules

# Outline and rows
initialize_floorplan -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 0 $bank_width $bank_height] -site $site
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAM macros, in the order of the line bits they hold
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set west_count [expr {([llength $macros] + 1) / 2}]
puts "macros: [llength $macros], $west_count in the west column"

# Stack the columns from the south edge, lowest bits to the north, pins facing inward
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]

# Shift each macro up by less than one M4 pitch so that its pins, which are on M4 at the
# macro's own pitch, lie on the block's M4 tracks. The router reaches no pin off a track.
set pin_layer [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[$macro_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set index 0
foreach name $macros {
  if {$index < $west_count} {
    set slot [expr {$west_count - 1 - $index}]
    set x 0
    set orientation MY
  } else {
    set slot [expr {[llength $macros] - 1 - $index}]
    set x [expr {$bank_width - $macro_width}]
    set orientation R0
  }
  set base [expr {round($slot * $macro_pitch * $dbu)}]
  set y [expr {($base + ($track_origin - $base - $pin_y) % $track_step) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Swap in the scan flops on the scan enable
swap_scan_flops scan_en

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
report_design_area

# Supply grid with pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 supply bars to the M5 straps. pdngen fills the whole height of a bar
# (96 nm, four minimum widths) with the via's M4 pad, and the M4 width rule forbids an even
# multiple of the minimum: the pads are cut to one row of cuts with 11 nm of enclosure
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
trim_bar_vias M4 0.011
keep_supply_pins M6

# Order the pins by line bit, with the macro column split and the control pins between
set slice_bits [llength [lsearch -all [lmap term [$macro_master getMTerms] {$term getName}] {wd_in*}]]
set west_bits [expr {$west_count * $slice_bits}]
set west_pins {}
set east_pins {}
set control_pins {}
set data_ports {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^\w+_(data|mask)\[(\d+)\]$} $name -> kind bit]} {
    set key [expr {$kind eq "mask" ? $bit * 32 : $bit}]
    lappend data_ports [list $key [expr {$kind eq "mask" ? 0 : 1}] $name]
  } elseif {$name ne "clk"} {
    lappend control_pins $name
  }
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $data_ports]]] {
  lassign $entry key kind name
  if {$key < $west_bits} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set control_pins [lsort -dictionary $control_pins]
set middle [expr {[llength $control_pins] / 2}]
set control_pins [linsert $control_pins $middle clk]
place_edge_pins [concat $west_pins $control_pins $east_pins] north $pin_layers \
  $pin_margin [expr {$bank_width - $pin_margin}] $pin_length

save_stage floorplan
