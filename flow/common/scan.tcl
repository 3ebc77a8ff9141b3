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
