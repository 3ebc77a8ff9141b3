# Top level floorplan
source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_layout_rules

# Keep the reset synchronizers' bypass gates as written, so that no repair merges the test
# selection into one cell with a path from the reset port in mission mode
set_dont_touch [get_cells -hierarchical *u_bypass_*]

# Outline from the bank abstract, two rows of banks around the spine
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    set row_height [expr {[$row_site getHeight] / double($dbu)}]
  }
}
set spine_height [expr {$spine_rows * $row_height}]
set die_width [expr {2 * $edge_margin_x + $bank_columns * $bank_width + ($bank_columns - 1) * $channel}]
set die_height [expr {2 * $edge_margin_y + 2 * $bank_height + $spine_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin_x $edge_margin_y [expr {$die_width - $edge_margin_x}] [expr {$die_height - $edge_margin_y}]] \
  -site $site
source $::env(KIT)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "die: %.3f x %.3f um, spine %.3f um" $die_width $die_height $spine_height]

# Place the banks by index, column by column, so that banks with neighbouring indices face
# each other across the spine. The return multiplexers reduce the banks in index order, and
# this keeps each group of their first gates within one or two columns.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set spine_bottom [expr {$edge_margin_y + $bank_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set index 0
foreach name $banks {
  set column [expr {$index / 2}]
  set x [expr {$edge_margin_x + $column * ($bank_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $edge_margin_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Reserve a third of the M7 tracks over the whole die for the core's buses
set layer [[$db getTech] findLayer $reserve_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set strips 0
for {set first [expr {($reserve_period - $reserve_tracks) / 2}]} {$first < $count} {incr first $reserve_period} {
  set last [expr {min($first + $reserve_tracks, $count) - 1}]
  set left [expr {$origin + $first * $step - $half_width}]
  set right [expr {$origin + $last * $step + $half_width}]
  odb::dbObstruction_create $block $layer $left [$die yMin] $right [$die yMax]
  incr strips
}
puts "reserved $reserve_layer: $strips strips of $reserve_tracks tracks every $reserve_period"

# Centre the M9 pairs on the open M7 tracks between the strips
set m9_pitch [expr {$reserve_period * $step / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {$origin / double($dbu) - ($m9_width + $m9_spacing) / 2 - $core_left}]
while {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}

# Swap in the scan flops on the scan enable
swap_scan_flops scan_en

# Cut rows in the channels and along the banks, and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# Take the first M6 strap of the bank from its ground pin, and check that the mirrored
# north row's straps fall on the south row's tracks
set m6_offset $bank_height
foreach pin [[$bank findMTerm VSS] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set m6_offset [expr {min($m6_offset, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    }
  }
}
set mirror_shift [expr {fmod($bank_height + $spine_height - 2 * $m6_offset, $m6_pitch)}]
if {abs($mirror_shift) > 0.001 && abs($mirror_shift - $m6_pitch) > 0.001} {
  error "north row M6 straps are [format %.3f $mirror_shift] um off the south row's"
}
set m8_offset [expr {$m6_offset + $m6_pitch / 4}]
puts [format "bank M6 straps from %.3f um, M8 straps from %.3f um" $m6_offset $m8_offset]

# Supply grid: spine straps on M5 and M6, die straps on M8 and M9, pins on M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing $m9_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns $stack_columns \
  -dont_use_vias $wide_via_rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 pins to the M9 straps by the same stacks
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains CORE -halo 0
add_pdn_connect -grid banks -layers {M6 M9} -cut_pitch 0.114 -max_columns $stack_columns \
  -dont_use_vias $wide_via_rules
pdngen -failed_via_report $::env(BUILD)/pdn_failed_vias.rpt
keep_supply_pins M9

# Sort the ports by interface
set groups [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  switch -regexp -- $name {
    {^mx_}                          { dict lappend groups west $name }
    {^l2_}                          { dict lappend groups east $name }
    {^lsu_(query|fwd)_}             { dict lappend groups south_middle $name }
    {^(lsu|tlb)_}                   { dict lappend groups south_west $name }
    default                         { dict lappend groups north $name }
  }
}

# Matrix rows on the west and L2 on the east, at the spine
place_edge_pins [lsort -dictionary [dict get $groups west]] west $side_pin_layers $spine_bottom $spine_top
place_edge_pins [lsort -dictionary [dict get $groups east]] east $side_pin_layers $spine_bottom $spine_top

# DTLB and LSU control over the west bank, queries and forwarding at the middle, on M7
set middle [expr {$die_width / 2}]
place_edge_pins [lsort -dictionary [dict get $groups south_west]] south $edge_pin_layers \
  $edge_margin_x [expr {$edge_margin_x + $bank_width}]
place_edge_pins [lsort -dictionary [dict get $groups south_middle]] south $edge_pin_layers \
  [expr {$middle - $bank_width}] [expr {$middle + $bank_width}]

# Ring, clocks, resets and scan at the middle of the north edge, the core clock in the centre
set north [lsort -dictionary [lsearch -all -inline -not [dict get $groups north] clk]]
set north [linsert $north [expr {[llength $north] / 2}] clk]
place_edge_pins $north north $edge_pin_layers [expr {$middle - $bank_width / 2}] [expr {$middle + $bank_width / 2}]

save_stage floorplan
