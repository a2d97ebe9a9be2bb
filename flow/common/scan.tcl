# Scan insertion by database edits

# Swap each DFFHQN for the SDFH of the same drive and threshold
# SDFH has only an inverted output, as DFFHQN has, so the functional logic
# behind each flop is unchanged. The scan enable joins every new flop at once
# and the scan input stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }

    # Note the connections, then rebuild the flop under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Centre of a placed instance or port in microns
proc centre {object} {
  set box [$object getBBox]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Order flops into a short path from a start point, nearest first
proc nearest_first {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[centre $flop]]
  }
  set order {}
  lassign $start x y
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch the scan flops into chains by location
# The flops are cut into vertical strips of equal count, one chain a strip,
# taken in the order of their scan_in pins along the south edge. Each chain
# starts at the flop nearest its scan_in pin and runs nearest first. Every
# SDFH stores its scan input and drives the inverted value, so the data
# alternate in polarity along a chain. The chain file records the order and
# the polarity of each flop for the shift simulation.
proc stitch_scan_chains {chain_count chain_file {keep_port_buffers 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [centre $inst] 0]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  # Take the chains in the order of their scan_in pins along the edge
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    lappend chains [list $chain [lindex [centre $scan_in] 0]]
  }
  set chains [lsort -real -index 1 $chains]

  set report [open $chain_file w]
  set strip 0
  foreach entry $chains {
    set chain [lindex $entry 0]
    set first [expr {$strip * $total / $chain_count}]
    set last [expr {($strip + 1) * $total / $chain_count - 1}]
    incr strip
    set members [lmap item [lrange $flops $first $last] {lindex $item 0}]

    # Order the strip from the scan input pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set order [nearest_first $members [centre $scan_in]]

    # Connect scan_in, each inverted output to the next scan input, and scan_out
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    puts $report "chain $chain scan_in\[$chain\] flops [llength $order]"
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $net
      puts $report "  $position [string map {\\ {}} [$flop getName]] [expr {$position % 2 ? {inverted} : {true}}]"
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $net
      }
      incr position
    }
    # Keep the port buffer of a scan output that ports were buffered for
    # The last flop's output can feed logic too, and a port on that net
    # fails sign-off's port buffer check, so the buffer takes the chain.
    set old_net [$scan_out getNet]
    set port_buffer [expr {$keep_port_buffers ? [port_buffer_of $old_net] : ""}]
    if {$port_buffer ne ""} {
      set buffer_input [$port_buffer findITerm A]
      set tied_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
      if {$tied_net ne "NULL"} {
        remove_unloaded_tie $tied_net
      }
    } else {
      $scan_out disconnect
      $scan_out connect $net
      if {$old_net ne "NULL" && $old_net ne $net} {
        remove_unloaded_tie $old_net
      }
    }
    puts $report "chain $chain scan_out\[$chain\] [expr {[llength $order] % 2 ? {inverted} : {true}}]"
    puts "scan: chain $chain of [llength $order] flops[expr {$port_buffer ne {} ? {, port buffer kept} : {}}]"
  }
  close $report
}

# Buffer that drives a port's net and nothing else, or an empty string
proc port_buffer_of {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match "BUF*" [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# Remove the tie cell and net that once drove a scan output
proc remove_unloaded_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
