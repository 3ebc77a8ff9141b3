# Cell area by kind at each saved stage

set level $::env(LEVEL)
set build $::env(BUILD)
set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(BLOCK_LEFS) ""
set ::env(BLOCKS) ""
source $root/flow/$level/setup.tcl
read_views

set kinds {flops clock_gates inverters_after_flops inverters clock_buffers hold_buffers buffers logic macros taps}

# Sort one instance into a kind
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram* { return macros }
    TAPCELL* { return taps }
    FILLER* - DECAP* { return "" }
    DFF* - SDF* { return flops }
    ICG* { return clock_gates }
    HB* { return hold_buffers }
  }
  if {[string match BUF* $master]} {
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
      return clock_buffers
    }
    return buffers
  }
  if {[string match INV* $master]} {
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
          return inverters_after_flops
        }
      }
    }
    return inverters
  }
  return logic
}

# Read one stage, a saved database or the synthesized netlist
set stage $::env(STAGE)
if {$stage eq "synth"} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $build/$stage.odb
}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Add up the area of each kind
set area [dict create]
set count [dict create]
foreach kind $kinds {
  dict set area $kind 0.0
  dict set count $kind 0
}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    continue
  }
  set master [$inst getMaster]
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict incr count $kind
}
foreach kind $kinds {
  puts [format "cell_area: %s %s %.1f %d" $stage $kind [dict get $area $kind] [dict get $count $kind]]
}
