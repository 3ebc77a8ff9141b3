# Abstract of the patched top
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/abstract.tcl

abstract_stage $::env(CORNER)
