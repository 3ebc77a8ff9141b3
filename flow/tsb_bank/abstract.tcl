# Bank abstract for the top
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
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

# Read the finished bank at this corner alone, with its tree and extracted wires
read_libraries $corner
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $folder/view_$corner.sdc
set_layout_rules
extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules

# Timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# Physical view, with every routing layer of the partition closed but at the pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
puts "abstract: $corner view written to $folder"
