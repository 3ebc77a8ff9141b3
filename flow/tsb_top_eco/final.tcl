# Top level finished ECO database and views
source [file join [file dirname [info script]] setup.tcl]

final_stage {clk ring_clk} {} repair
