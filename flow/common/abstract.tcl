# Abstract views of a finished level

# Corners of four numbers on one LEF RECT line, or an empty list
proc lef_rect {line} {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Parts of a rectangle that lie outside every hole
proc cut_holes {rect holes} {
  set parts [list $rect]
  foreach hole $holes {
    lassign $hole left bottom right top
    set kept {}
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
        lappend kept $part
        continue
      }
      foreach piece [list [list $x0 $y0 $left $y1] [list $right $y0 $x1 $y1] \
          [list [expr {max($x0, $left)}] $y0 [expr {min($x1, $right)}] $bottom] \
          [list [expr {max($x0, $left)}] $top [expr {min($x1, $right)}] $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          lappend kept $piece
        }
      }
    }
    set parts $kept
  }
  return $parts
}

# Write the timing view of one corner, and at the slow corner the physical view, from the
# finished level read at this corner alone
proc abstract_stage {corner} {
  global design
  set folder $::env(BUILD)/abstract
  file mkdir $folder

  # Drop the driving cells, which a timing view would count into every arc
  set sdc_in [open $::env(SDC)]
  set sdc_out [open $folder/view_$corner.sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out

  # Read the finished level with its tree and extracted wires
  read_libraries $corner
  read_db $::env(BUILD)/final.odb
  set ::clock_tree_built 1
  read_sdc $folder/view_$corner.sdc
  set_layout_rules
  extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules

  write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
  puts "abstract: $corner view written to $folder"
  if {$corner eq "SS"} {
    write_physical_view $folder
  }
}

# Physical view, with every layer in use closed but at the pins. The closed view's
# obstructions reach past the edge over the ends of the pins, where the router above must
# land, so they are cut back to the edge, and only the real shapes stand beyond it. Routing
# blockages of the level are left open, because they hold tracks for the wires above.
proc write_physical_view {folder} {
  global design
  write_abstract_lef -bloat_occupied_layers $folder/closed.lef
  write_abstract_lef $folder/exact.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  # Collect the routing blockages by layer
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }

  # Collect the real shapes that stand outside the level
  set outside {}
  set layer ""
  set in_obs 0
  set channel [open $folder/exact.lef]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [llength [set rect [lef_rect $line]]]} {
      lassign $rect x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        dict lappend outside $layer $rect
      }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
  }
  close $channel

  # Cut the closed view's obstructions back to the edge, open the blockages and add the
  # shapes outside
  set channel [open $folder/closed.lef]
  set lines {}
  set in_obs 0
  set cut 0
  set opened 0
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend lines $line
      if {[dict exists $outside $layer]} {
        foreach rect [dict get $outside $layer] {
          lappend lines "     RECT  [join $rect { }] ;"
        }
      }
      continue
    } elseif {$in_obs && [llength [set rect [lef_rect $line]]]} {
      lassign $rect x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        incr cut
      }
      set rect [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      if {[dict exists $holes $layer]} {
        set parts [cut_holes $rect [dict get $holes $layer]]
        incr opened [expr {[llength $parts] != 1 || [lindex $parts 0] ne $rect}]
      } else {
        set parts [list $rect]
      }
      foreach part $parts {
        lappend lines "     RECT  [join $part { }] ;"
      }
      continue
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    lappend lines $line
  }
  close $channel
  set out [open $folder/$design.lef w]
  puts $out [join $lines \n]
  close $out
  puts "abstract: $cut obstructions cut back to the edge"
  if {[dict size $holes]} {
    puts "abstract: $opened obstructions opened over [llength [concat {*}[dict values $holes]]] blockages on [dict keys $holes]"
  }
}
