# Scan flop swap

# Swap every plain flop for the scan flop of the same drive and threshold
proc swap_scan_flops {enable_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_name]
  if {$enable_net eq "NULL"} {
    error "scan enable net $enable_name not found"
  }

  # Collect the plain flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Swap each flop, counting the swaps by cell
  set counts [dict create]
  foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    # Record the pins, then rebuild the instance under its own name
    set name [$inst getName]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net

    # Loop the scan input to the flop's own output until the chains are stitched
    if {[dict exists $pins QN]} {
      [$scan_inst findITerm SI] connect [dict get $pins QN]
    }
    dict incr counts "$master_name -> [$scan_master getName]"
  }

  dict for {swap count} $counts {
    puts "scan swap: $count x $swap"
  }

  # List flops that have no scan twin
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      puts "scan swap: no scan twin for [$inst getName] ($master_name)"
      incr plain
    }
  }
  puts "scan swap: [llength $flops] flops swapped, $plain left plain"
}

# Clock port that reaches an instance's clock pin through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order flops along rows in bands, turning at the end of each band, from the south edge up
# or from the north edge down
proc serpentine {flops band downward} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$downward ? -int($y / $band) : int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Order the flops of one chain down the west half of its strip and up the east half, so
# that both ends of the chain lie at the north edge, where the scan ports are. With the tree
# built, the flops of one leaf of the tree follow each other, ordered by the centre of the
# leaf, so that most links join two flops of one clock net and need no hold buffer.
proc strip_order {flops band by_leaf} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  if {!$by_leaf} {
    set half [expr {[llength $by_x] / 2}]
    set down [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1]
    set up [serpentine [lrange $by_x $half end] $band 0]
    return [concat $down $up]
  }

  # Group the flops by leaf, and take the western half of the leaves downward
  set leaves [dict create]
  foreach inst $by_x {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set ordered {}
  foreach {part downward} [list [lrange $centres 0 [expr {$half - 1}]] 1 [lrange $centres $half end] 0] {
    set keyed {}
    foreach centre $part {
      lassign $centre x y leaf
      set row [expr {$downward ? -int($y / $band) : int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[serpentine [dict get $leaves [lindex $entry 2]] $band $downward]
    }
  }
  return $ordered
}

# Net that the scan input port drives, and the buffer that drives the scan output port
proc chain_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan input $port has no net"
  }
  return $net
}
proc chain_output_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
      error "scan output $port is driven by [$driver getName], not by a buffer"
    }
  }
  error "scan output $port has no driver"
}

# Stitch the scan flops of each clock domain into chains by location, one strip of the die
# from west to east for each chain. Each domain is a list of its clock port, its scan inputs
# and its scan outputs, one chain for each pair of ports. Every SDFH cell has only QN, so
# each link inverts and a chain of odd length inverts its data.
proc stitch_scan_chains {domains band_um report {by_leaf 0}} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band [expr {int($band_um * $dbu)}]

  # Sort the scan flops by clock domain
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_clock [clock_source $inst] $inst
    }
  }
  set known [lmap domain $domains {lindex $domain 0}]
  dict for {clock flops} $by_clock {
    if {$clock ni $known} {
      error "[llength $flops] scan flops on clock '$clock', which has no chain"
    }
  }

  set out [open $report w]
  puts $out "# chain input output clock length first last"
  foreach domain $domains {
    lassign $domain clock inputs outputs
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
      [dict get $by_clock $clock]]
    set count [llength $inputs]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set members [strip_order [lrange $flops $first $last] $band $by_leaf]

      # Move a synchronizer's first stage off the end of the chain
      set end [lindex $members end]
      if {[string match *first_stage* [$end getName]]} {
        set members [lreplace $members end-1 end $end [lindex $members end-1]]
      }

      # Link the flops: port, each flop's QN to the next SI, buffer to the output port
      set previous [chain_input_net $block [lindex $inputs $chain]]
      foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set buffer [chain_output_buffer $block [lindex $outputs $chain]]
      set buffer_input [$buffer findITerm A]
      set old [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
      remove_idle_tie $old

      puts $out [format "%s %s %s %d %s %s" [lindex $inputs $chain] [lindex $outputs $chain] \
        $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
      puts "scan chain: [lindex $inputs $chain] to [lindex $outputs $chain] on $clock, [llength $members] flops"
    }
  }
  close $out
}

# Remove a tie cell whose net has lost its last load
proc remove_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "" \
      && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# One domain for stitch_scan_chains: its clock and the ports of count chains from first on
proc chain_ports {clock first count} {
  set inputs {}
  set outputs {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  return [list $clock $inputs $outputs]
}
