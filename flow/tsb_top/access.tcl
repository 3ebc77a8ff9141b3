# Top level pin access keep-outs
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl

open_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]
set m1 [[ord::get_db_tech] findLayer M1]

# Read the keep-outs, one pin each: instance, pin and an M1 box in um
set keepouts {}
set channel [open $flow_dir/tsb_top/access_keepouts.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {[llength $line] != 6} {
    error "access: cannot read keep-out line '$line'"
  }
  lappend keepouts $line
}
close $channel

# Close each box on M1 and take the wires off the pin's net. A pin that is missing or
# unconnected means the layout has changed under the list, so the stage stops.
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout inst_name pin_name x0 y0 x1 y1
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "access: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "access: $inst_name/$pin_name is not connected"
  }
  set box [$iterm getBBox]
  if {$x1 <= [ord::dbu_to_microns [$box xMin]] || $x0 >= [ord::dbu_to_microns [$box xMax]] ||
      $y1 <= [ord::dbu_to_microns [$box yMin]] || $y0 >= [ord::dbu_to_microns [$box yMax]]} {
    error "access: the keep-out of $inst_name/$pin_name lies off the pin"
  }
  set net [$iterm getNet]
  lappend obstructions [odb::dbObstruction_create $block $m1 [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "access: $inst_name/$pin_name on [$net getName] routed again with M1 kept out of ($x0 $y0) ($x1 $y1)"
}

# Route the opened nets, then remove the keep-outs
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_args -output_drc $::env(BUILD)/access.drc.rpt -verbose 0
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

read_sdc $::env(SDC)
report_routed access
if {[router_violations $::env(BUILD)/access.drc.rpt] > 0} {
  error "access: the router left violations, listed in access.drc.rpt"
}
report_stage access
save_stage access
