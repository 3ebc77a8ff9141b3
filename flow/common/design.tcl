# Design read and stage save

# Read the technology, cell and macro views of one corner
proc read_libraries {corner} {
  set kit $::env(KIT)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_list {
    read_lef [lindex [glob $kit/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
  }
  foreach macro $::macro_masters {
    read_lef $kit/lef/$macro.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  foreach vt $::vt_list {
    set vt_tag [string map {L LVT R RVT SL SLVT} $vt]
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt_tag}_${corner}_nldm_*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro $::macro_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  foreach lib [dict get $::block_libs $corner] {
    read_liberty $lib
  }
}

# Set wire values and cells kept out of repairs
proc set_layout_rules {} {
  source $::env(KIT)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Keep the supply pins on one layer, because pdngen also pins the rails and straps
# that reach the edge
proc keep_supply_pins {layer_name} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set kept {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $layer_name} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
    puts "supply pins: [llength $kept] shapes of [$term getName] on $layer_name"
  }
}

# Open a saved stage at the slow corner
proc open_stage {stage} {
  read_libraries SS
  read_db $::env(BUILD)/$stage.odb
  read_sdc $::env(SDC)
  set_layout_rules
}

# Write a stage database and its DEF
proc save_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
  puts "saved $stage to $::env(BUILD)"
}
