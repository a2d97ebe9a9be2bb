# Top ECO: repair on the routed and extracted wires
#
# Reads the ECO's layout after its first route (flow/eco/held_route.tcl and
# flow/eco/splice_routes.py) and repairs setup and hold with every start cell
# and every net that the ECO did not touch held, and every start cell
# locked, so that only new cells and touched nets change. The nets whose
# pins changed here, and those of a cell that moved or changed size, lose
# their wires and are listed for the next held route.

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

read_kit_corners
read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_def $::env(IN_DEF)
read_constraints_after_tree $sdc
set_tile_wires
layout_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Start cells and the nets that the ECO touched
proc read_list {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}
set start_cells [dict create]
foreach line [read_list $build_dir/eco_start_cells.txt] {
  dict set start_cells [lindex $line 0] 1
}
set eco_nets [dict create]
foreach name [read_list $build_dir/eco_nets.txt] {
  dict set eco_nets $name 1
}

# Note every cell and the pins of every net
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
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# Hold the start cells and every net that the ECO did not touch
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $eco_nets [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set held_cells [dict keys $start_cells]
set locked {}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco repair: [dict size $eco_nets] nets of the ECO, [llength $held_nets] nets and [llength $held_cells] cells held"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
set setup_margin 10
set hold_margin 5
price_of_speed $area_per_period
repair_effort $repair_effort
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold_with_buffers $hold_margin
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held_cells]

# Legalize the new and sized cells with the start cells locked, and give
# the start cells their status back
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: new nets, nets whose pins changed, and the nets of a
# cell that changed size or place
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] location master
  if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    error "eco repair: start cell $name changed from $master at $location to [[$inst getMaster] getName] at [$inst getLocation]"
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_cells]}]
puts "eco repair: $added cells added, $resized ECO cells sized or moved, [dict size $changed] nets to route again"
set handle [open $build_dir/eco_repair_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle
write_def $::env(OUT_DEF)
