#!/usr/bin/env tclsh
# Run-time ASAP7 platform

set withdrawn fakeram7_64x256
set macro fakeram7_64x28

proc say {text} {
    puts "make_platform: $text"
    flush stdout
}

proc fail {text} {
    puts stderr "make_platform: ERROR: $text"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

proc write_text {path data} {
    set channel [open $path wb]
    puts -nonewline $channel $data
    close $channel
}

# Read the arguments
set source_dir ""
if {[info exists env(FLOW_HOME)]} {
    set source_dir [file join $env(FLOW_HOME) platforms asap7]
}
set model sim/$macro.sv
set out_dir build/kit/asap7
foreach {option value} $argv {
    switch -- $option {
        --source { set source_dir $value }
        --model { set model $value }
        --out { set out_dir $value }
        default { fail "unknown option $option (use --source DIR --model FILE --out DIR)" }
    }
}
if {$source_dir eq "" || ![file isdirectory $source_dir]} {
    fail "no ASAP7 platform at '$source_dir': set FLOW_HOME or give --source"
}
if {![file isfile $model]} {
    fail "the behavioural model $model is missing"
}
if {![regexp "module\\s+$macro\\s*\[(#]" [read_text $model]]} {
    fail "$model does not define module $macro"
}

# Copy the platform beside the result, then swap it in at the end
set out_dir [file normalize $out_dir]
set work_dir $out_dir.partial
file delete -force $work_dir
file mkdir [file dirname $work_dir]
say "copying $source_dir to $work_dir"
file copy $source_dir $work_dir
foreach path [exec find $work_dir -type f] {
    file attributes $path -permissions u+w
}

# Delete every view of the withdrawn macro
foreach path [exec find $work_dir -name "*$withdrawn*"] {
    say "removing [string range $path [string length $work_dir]+1 end]"
    file delete -force $path
}

# Drop the macro from lists in configuration and generator files.
# Generator configurations hold one brace group per SRAM, and make and Tcl files hold word lists.
foreach path [exec find $work_dir -type f] {
    if {[string match *.gz $path] || [string match *.gds $path]} {
        continue
    }
    set data [read_text $path]
    if {[string first $withdrawn $data] < 0} {
        continue
    }
    set name [string range $path [string length $work_dir]+1 end]
    set entry "\\{\[^{}\]*\"$withdrawn\"\[^{}\]*\\}"
    set edited [regsub -all ",\\s*$entry" $data ""]
    set edited [regsub -all "$entry\\s*,?" $edited ""]
    set edited [regsub -all "\[^\\s\"'\]*$withdrawn\[^\\s\"'\]*" $edited ""]
    say "removing $withdrawn from the lists in $name"
    write_text $path $edited
}

# Put the project's model in place of the kit's empty stub
foreach stub [glob -nocomplain -directory [file join $work_dir verilog] $macro.*] {
    file delete $stub
}
say "installing $model as verilog/$macro.sv"
file copy $model [file join $work_dir verilog $macro.sv]

# Strip the macro's Liberty power so that only the sign-off figure per instance counts
set liberty [file join $work_dir lib NLDM $macro.lib]
if {![file isfile $liberty]} {
    fail "the kit has no Liberty view of $macro"
}
set data [read_text $liberty]
set kept ""
set position 0
set groups 0
while {[regexp -indices -start $position {[ \t]*internal_power\s*\(\s*\)\s*\{} $data match]} {
    lassign $match start brace
    append kept [string range $data $position [expr {$start - 1}]]
    set depth 1
    set index [expr {$brace + 1}]
    while {$depth > 0} {
        if {$index >= [string length $data]} {
            fail "unbalanced internal_power group in $liberty"
        }
        switch -- [string index $data $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        incr index
    }
    if {[regexp -indices -start $index {\A[ \t]*\n} $data tail]} {
        set index [expr {[lindex $tail 1] + 1}]
    }
    set position $index
    incr groups
}
append kept [string range $data $position end]
set kept [regsub -all -line {^\s*cell_leakage_power\s*:.*$\n?} $kept ""]
write_text $liberty $kept
say "removed $groups internal_power groups and the leakage of $macro"

# Confirm that nothing names the withdrawn macro
say "checking every file for $withdrawn"
set scanned 0
foreach path [exec find $work_dir -type f] {
    if {[string first $withdrawn [read_text $path]] >= 0} {
        fail "[string range $path [string length $work_dir]+1 end] still names $withdrawn"
    }
    incr scanned
}
say "$scanned files clean"

# Confirm the edited Liberty and the model
set data [read_text $liberty]
foreach word {internal_power cell_leakage_power rise_power fall_power} {
    if {[regexp -line "^\\s*$word\\M" $data]} {
        fail "$liberty still holds $word"
    }
}
if {[read_text [file join $work_dir verilog $macro.sv]] ne [read_text $model]} {
    fail "the installed model differs from $model"
}

# Swap the finished copy in
file delete -force $out_dir
file rename $work_dir $out_dir
say "run-time platform ready at $out_dir"
