# Top ECO on the routed database, first step
#
# Applies the netlist patch to release 1.1's routed top, places, clocks and
# stitches the new cells, repairs them on the placement's estimate, takes
# the wires off the nets whose pins changed and writes the patched DEF for
# the route among held wires (flow/eco/held_route.tcl). flow/eco.mk runs the
# steps after it.

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set sdc $::env(SDC)

read_kit_corners
read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_db $start_dir/final.odb
read_constraints_after_tree $sdc
set_tile_wires
layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Note the start cells and the pins of every net
# A net whose pins change loses its wires, and only such nets are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_status [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
}

# Take out the fill
remove_fillers

# Apply the netlist patch
global_route -start_incremental
source $::env(ECO_PATCH)

# The netlist as applied, for the make step to check against the new
# netlist before anything else is built on it
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/eco_applied.v
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_flops {}
foreach inst $new_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them flip-flops"

# Place each new cell at the centre of the placed cells it connects to
# Cells that connect only to other new cells take the centre of those once
# placed, so the placement repeats until every new cell has a place, and a
# few rounds of centring follow. A new flip-flop is centred on its loads
# alone, because its output runs into the credit and steering logic while
# its input comes from the packet decode, which has time to spare.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  set is_flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$is_flop && [$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [centre $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
}
set unplaced $new_insts
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set place [neighbour_centre $inst]
    if {![llength $place]} {
      lappend left $inst
      continue
    }
    lassign $place x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to no placed cell"
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    lassign [neighbour_centre $inst] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Lock every start cell from here to the end
# Repairs and legalization then move and size only new cells.
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}
proc legalize_new_cells {} {
  detailed_placement
  check_placement
}
lock_start_cells
legalize_new_cells

# Clock each new flip-flop from the leaf of the nearest start flip-flop
# The new registers load in every cycle that the logic asks, so they take the
# clock root's tree and never a gated one: the neighbour's leaf net must trace
# back through buffers and inverters to the root's multiplexer, not to a
# clock gate. The scan enable comes from the same flop's net.
proc clock_is_ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {[$driver getName] eq $::clock_root_cell} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set clock_root_cell u_clock_mux.u_mux_ao22
set start_flops {}
set leaf_ungated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $leaf_ungated $leaf_name]} {
    dict set leaf_ungated $leaf_name [clock_is_ungated $leaf]
  }
  if {[dict get $leaf_ungated $leaf_name]} {
    lappend start_flops [list $inst {*}[centre $inst]]
  }
}
puts "eco: [llength $start_flops] start flops on ungated leaves of [llength [dict keys [dict filter $leaf_ungated value 1]]] nets"
if {![llength $start_flops]} {
  error "eco: no start flop on an ungated clock leaf"
}
proc nearest_start_flop {inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance Inf
  foreach entry $::start_flops {
    lassign $entry flop fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_flops {
  set neighbour [nearest_start_flop $flop]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
  }
  puts [format "eco: %s clocked from %s beside %s" [$flop getName] \
    [[[$neighbour findITerm CLK] getNet] getName] [$neighbour getName]]
}

# Stitch the new flip-flops into the top's chains
# Each flop goes after the nearest flop of a chain that is shortest at that
# point, so that the chains stay within one flop of each other. The flop
# takes the chain from its neighbour's inverted output and hands it on, so
# the polarity of the flops behind it turns over.
set chain_file $start_dir/scan_chains.txt
set chains [dict create]
set chain_ends [dict create]
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) scan_in} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+\d+ (\S+) (true|inverted)$} $line -> name]} {
    dict lappend chains $chain $name
  } elseif {[regexp {^chain (\d+) scan_out} $line -> chain]} {
    dict set chain_ends $chain 1
  }
}
close $handle
if {[dict size $chains] != $scan_chains || [dict size $chain_ends] != $scan_chains} {
  error "eco: $chain_file holds [dict size $chains] chains, the top has $scan_chains"
}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains {llength $members}]]
  lassign [centre $flop] x y
  set best_chain ""
  set best_position -1
  set best_distance Inf
  dict for {chain members} $chains {
    if {[llength $members] > $shortest} {
      continue
    }
    set position 0
    foreach name $members {
      lassign [centre [$block findInst $name]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_chain $chain
        set best_position $position
        set best_distance $distance
      }
      incr position
    }
  }
  set before [$block findInst [lindex [dict get $chains $best_chain] $best_position]]
  set chain_net [[$before findITerm QN] getNet]
  set after ""
  if {$best_position + 1 < [llength [dict get $chains $best_chain]]} {
    set after [$block findInst [lindex [dict get $chains $best_chain] [expr {$best_position + 1}]]]
  }

  # Move the chain's next load from the neighbour's output to the new flop's
  set output_net [[$flop findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_[$flop getName]"]
    [$flop findITerm QN] connect $output_net
  }
  if {$after ne ""} {
    set next_pin [$after findITerm SI]
  } else {
    set port [$block findBTerm "scan_out\[$best_chain\]"]
    set port_buffer [port_buffer_of [$port getNet]]
    if {$port_buffer eq ""} {
      error "eco: scan_out\[$best_chain\] has no port buffer to take the chain"
    }
    set next_pin [$port_buffer findITerm A]
  }
  # Hold repair may have put buffers between the two flops; the new flop
  # takes the chain behind them.
  set next_net [$next_pin getNet]
  set net $next_net
  for {set depth 0} {$net ne $chain_net && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $chain_net} {
    error "eco: chain $best_chain is not connected at [$before getName] as its chain file says"
  }
  $next_pin disconnect
  $next_pin connect $output_net
  [$flop findITerm SI] connect $next_net
  dict set chains $best_chain [linsert [dict get $chains $best_chain] [expr {$best_position + 1}] [$flop getName]]
  puts [format "eco: %s stitched into chain %s after %s" [$flop getName] $best_chain [$before getName]]
}

# Write the new chain file
set report [open $build_dir/scan_chains.txt w]
dict for {chain members} $chains {
  puts $report "chain $chain scan_in\[$chain\] flops [llength $members]"
  set position 0
  foreach name $members {
    puts $report "  $position $name [expr {$position % 2 ? {inverted} : {true}}]"
    incr position
  }
  puts $report "chain $chain scan_out\[$chain\] [expr {[llength $members] % 2 ? {inverted} : {true}}]"
  puts "eco: chain $chain of [llength $members] flops"
}
close $report

# Find the nets whose pins changed
proc changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Repair slew, capacitance, fanout and timing on the new and touched nets
# Every start cell and every net whose pins did not change is held, so the
# repairs size and buffer only new cells on new or touched nets.
set touched [lmap net [changed_nets] {$net getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [$net getName] ni $touched} {
    lappend held_nets [$net getName]
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco: repairs on [llength $touched] nets, [llength $held_nets] nets and [llength $held_cells] cells held"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_new_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap
legalize_new_cells

unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

# Save the placed stage for the path report
write_db $build_dir/placed.odb

# Take the wires off every net whose pins changed
# The routes of these nets are drawn in a scratch session among the held
# wires of every other net (flow/eco/held_route.tcl).
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets with changed pins to route again"
set handle [open $build_dir/eco_nets.txt w]
foreach net $changed {
  puts $handle [$net getName]
}
close $handle

# Note where each start cell stood, for the check at the end
set handle [open $build_dir/eco_start_cells.txt w]
dict for {name location} $start_location {
  puts $handle "$name [join $location { }]"
}
close $handle

# Give the start cells their status back and write the layout for the route
release_start_cells
write_def $build_dir/eco_patched.def
