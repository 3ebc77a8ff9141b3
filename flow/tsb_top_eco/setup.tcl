# Functional ECO settings of the top
source [file join [file dirname [file dirname [file normalize [info script]]]] tsb_top setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/stages.tcl

# Aims of the repair after the patch, as the release's routed ECO, in picoseconds
set patch_setup_margin $eco_setup_margin
set patch_hold_margin $eco_hold_margin

# Name of a cell or net of the netlist in the database
proc db_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $token 1 end]]
  }
  return $token
}

# Hold every placed cell but those given, so that legalization moves only these
proc lock_others {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off the given nets, so that the routers lay them again
proc open_nets {names} {
  set block [ord::get_db_block]
  set opened 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  return $opened
}

# Open the given stage at the repair corners with the built tree
proc open_eco_stage {path} {
  global repair_corners signal_layers clock_layers
  read_corners $repair_corners
  read_db $path
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_layout_rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_slack {stage when} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules
  puts [format "%s: %s, WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $stage $when \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
