# Design read and stage save

# Read the technology, cell, macro and block layouts
proc read_views {} {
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
}

# Liberty files of one corner: cells, macros and blocks
proc liberty_files {corner} {
  set kit $::env(KIT)
  set files {}
  foreach vt $::vt_list {
    set vt_tag [string map {L LVT R RVT SL SLVT} $vt]
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt_tag}_${corner}_nldm_*]] {
      if {![string match *FAKE* $lib]} {
        lappend files $lib
      }
    }
  }
  foreach macro $::macro_masters {
    lappend files $kit/lib/NLDM/$macro.lib
  }
  return [concat $files [dict get $::block_libs $corner]]
}

# Read the views of one corner
proc read_libraries {corner} {
  read_views
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

# Read the views of several corners, so that repairs see them all
proc read_corners {corners} {
  read_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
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

# Open a saved stage at the slow corner, or at each corner given
proc open_stage {stage {corners SS}} {
  if {[llength $corners] == 1} {
    read_libraries $corners
  } else {
    read_corners $corners
  }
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

# Put a buffer between each input port and its loads where a load is not a buffer, and
# keep it, so that every port that switches meets a buffer first
proc buffer_bare_inputs {buffer_cell skipped} {
  set block [ord::get_db_block]
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND} || [$term getName] in $skipped} {
      continue
    }
    set net [$term getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -buffer_name port_buffer -net_name port_net]
      set_dont_touch $buffer
      incr count
    }
  }
  puts "port buffers: $count inputs buffered"
}

# Cut the supply vias whose pad on a layer stands taller than one row of cuts down to one
# row with the given enclosure. pdngen fills the whole crossing of strap and supply bar, and
# on the macros' 96 nm M4 bars that leaves pads four minimum widths high, an even multiple
# of the minimum, which the M4 width rule forbids.
proc trim_bar_vias {layer_name enclosure_um} {
  set block [ord::get_db_block]
  set enclosure [expr {round($enclosure_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set trimmed [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set vias {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
          lappend vias $sbox
        }
      }
      foreach sbox $vias {
        set via [$sbox getBlockVia]
        if {![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne $layer_name} {
          continue
        }
        set rows [$params getNumCutRows]
        set cut [$params getYCutSize]
        set pad [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] \
          + 2 * [$params getYBottomEnclosure]}]
        if {$pad <= $cut + 2 * $enclosure} {
          continue
        }
        set name [$via getName]
        if {![dict exists $trimmed $name]} {
          set top [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] \
            + 2 * [$params getYTopEnclosure]}]
          $params setNumCutRows 1
          $params setYBottomEnclosure $enclosure
          $params setYTopEnclosure [expr {($top - $cut) / 2}]
          set new [odb::dbVia_create $block ${name}_trim]
          $new setViaGenerateRule [$via getViaGenerateRule]
          $new setViaParams $params
          dict set trimmed $name $new
        }
        set point [$sbox getViaXY]
        odb::dbSBox_create $swire [dict get $trimmed $name] [lindex $point 0] [lindex $point 1] \
          [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr count
      }
    }
  }
  puts "trimmed vias: $count on $layer_name to one row of cuts in [dict size $trimmed] kinds"
}
