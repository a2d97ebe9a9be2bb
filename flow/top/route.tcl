# Top routing

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/top/clock_tables.tcl
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

read_kit_corners
read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_db $build_dir/cts.odb
read_constraints_after_tree $sdc
set_tile_wires
layout_dont_use

# Route signals on M2 to M7 and the clock on M4 to M7
# Over a tile the abstract blocks M1 to M5, so the nets between the top and
# the tiles cross the tiles on M6 and M7 and drop to the pins in the channels.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Keep the nets between the top and the tiles on the upper layers
# About 2,100 of them cross the east edge of column 0, where the router counts
# some 2,700 tracks, so the global route closes only if none of them takes
# the channels' lower layers. The clock wires into the tiles keep to M6 and M7.
set tile_net_layers M4-M7
set tile_clock_layers M6-M7
set tile_signal_nets {}
set tile_clock_nets {}
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  foreach pin [get_pins -of_objects $tile] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend tile_clock_nets [get_full_name $net]
    } else {
      lappend tile_signal_nets [get_full_name $net]
    }
  }
}
set tile_signal_nets [lsort -unique $tile_signal_nets]
keep_net_layers $tile_net_layers [get_nets $tile_signal_nets]
keep_net_layers $tile_clock_layers [get_nets $tile_clock_nets]
puts "route: [llength $tile_signal_nets] tile nets kept to $tile_net_layers, [llength $tile_clock_nets] tile clock nets to $tile_clock_layers"

# Hold the long tile nets to their span
# With some 960 nets to the lower row crossing the top's east edge on about
# 1,080 M6 tracks, the router took nets to T2 and T3 350 to 395 um, down over
# the row on M7 and up again, against a span of about 220 um, and their pins
# missed the slew limit. A net that spans more than a slot gets a greatest
# length of its span plus a small allowance, so that it routes first and
# gives way last. Held to M6 and M7 as well, such nets left 49 shorts on M6
# at T4's west edge that no start of the router cleared (run 019 c).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets 0
foreach net_name $tile_signal_nets {
  set net [$block findNet $net_name]
  set box ""
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin_box xMin])}] [expr {min($y0, [$pin_box yMin])}] \
        [expr {max($x1, [$pin_box xMax])}] [expr {max($y1, [$pin_box yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  if {$span > $long_net_span} {
    keep_net_length [expr {$span + $long_net_allowance}] [get_nets $net_name]
    incr long_nets
  }
}
puts [format "route: %d tile nets longer than %.0f um held to their span plus %.0f um" \
  $long_nets $long_net_span $long_net_allowance]

# Global route
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $build_dir/congestion.rpt -verbose} message]
set global_report [utl::redirectStringEnd]
puts $global_report
if {$failed} {
  error "global route: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $global_report -> horizontal vertical overflow]} {
  error "global route: no congestion total in the report"
}
puts "route: global overflow $overflow ($horizontal horizontal, $vertical vertical)"
foreach layer {M6 M7} {
  if {[regexp -line "^$layer\\s+(\\d+)\\s+(\\d+)\\s+(\[\\d.\]+)%" $global_report -> capacity usage share]} {
    puts "route: $layer global use $usage of $capacity ($share%)"
  }
}
write_guides $build_dir/route.guide

# Measure the port budgets again on the routed clock wires
estimate_parasitics -global_routing
read_constraints_after_tree $sdc

# Report the wires between the top and the tiles
# Each net is measured at its far pin, the tile input or the top's receiver.
proc report_tile_nets {label} {
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  set places [dict create]
  set layer_length [dict create]
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == $::env(DESIGN_TILE)"]]]
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $::tile_pin_slew_limit} {
        lappend over [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set place [expr {[get_property $cell ref_name] eq $::env(DESIGN_TILE) ? [get_full_name $cell] : "top"}]
        dict incr places $place
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set by_place [lmap {place count} [lsort -stride 2 -index 0 $places] {format "%s %d" $place $count}]
  puts [format "route: %s, %d tile nets, worst slew %.1f ps at %s" $label [llength $nets] $worst_slew $worst_pin]
  puts [format "route: %s, %d pins over %.0f ps: %s" $label [llength $over] $::tile_pin_slew_limit [join $by_place ", "]]
  foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
    set pin [get_pins -of_objects $tile -filter "direction == input && is_clock"]
    puts [format "route: %s, clock slew %.1f ps at %s" $label [get_property $pin slew_max] [get_full_name $pin]]
  }
}
report_tile_nets "global route"

# Bring the tiles' register arrivals together at SS
# The tree estimates every clock wire on M5 and so takes the long wires to
# the far tiles for slower than they route on M6 and M7: in run 019 it
# clocked T3's registers 64 ps before T5's at SS, against the plan's 60 ps.
# On the global routes, each tile whose registers' mean arrival comes more
# than the window before the latest tile's gets a delay buffer ahead of its
# leaf clock buffer, beside that buffer, which keeps the slew at the tile's
# pin. Each round routes its buffers and measures again.
proc report_tile_clocks {label} {
  set rows [tile_clock_arrivals $::env(DESIGN_TILE) $::env(TILE_LIB)]
  set means [lmap row $rows {lindex $row 6}]
  foreach row $rows {
    lassign $row tile pin arrival slew first last mean
    puts [format "route: %s, clock %s pin %.1f ps, slew %.1f ps, registers %.1f to %.1f ps" \
      $label [get_full_name $tile] $arrival $slew $first $last]
  }
  puts [format "route: %s, tile register means %.1f to %.1f ps, spread %.1f ps" $label \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  return $rows
}
set delay_count 0
for {set round 1} {$round <= $tile_clock_delay_rounds} {incr round} {
  set rows [report_tile_clocks "clock round $round"]
  set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 6}]]
  set early {}
  foreach row $rows {
    if {[lindex $row 6] < $latest - $tile_clock_window} {
      lappend early [lindex $row 1]
    }
  }
  if {[llength $early] == 0} {
    break
  }
  global_route -start_incremental
  foreach pin $early {
    set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $leaf_pin]
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    set leaf_inst [[ord::get_db_block] findInst [get_full_name $leaf]]
    set location [list [expr {double([[$leaf_inst getBBox] xMin]) / $dbu}] [expr {double([[$leaf_inst getBBox] yMin]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $tile_clock_delay_cell -load_pins $leaf_input -location $location \
      -buffer_name tile_clock_delay -net_name tile_clock_delay]
    set_dont_touch $buffer
    incr delay_count
    puts [format "route: delay buffer %s ahead of %s for %s" [get_full_name $buffer] [get_full_name $leaf] [get_full_name $pin]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {$round > $tile_clock_delay_rounds} {
  report_tile_clocks "clock after $tile_clock_delay_rounds rounds"
}
puts "route: $delay_count delay buffers ahead of tile leaf clock buffers"

# Mend slew on the global routes with the test inputs free
# Case analysis holds the scan enable, so repair on the placed wires alone
# buffered its tree, and the routed wires took eight clock gates' enables to
# 336 ps against the 320 ps limit at sign-off. The margin covers the rest of
# the way from the global to the extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair hold on the global routes
# Hold at both corners with the scan enable free, as after the tree, with
# buffers alone. Setup waits for the routed wires, because each repair of
# setup on these routes took the worst slack further down (-41 to -131 ps
# when every cell was sized, -240 to -485 ps a few cells at a time) and its
# buffers overflowed the global route at the mouth of the middle channel.
set hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_hold_with_buffers $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental
global_connect
check_supplies
check_constraints

# Figures at global route
estimate_parasitics -global_routing
report_cell_figures
report_tile_nets "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $build_dir/route_global_paths.txt
write_db $build_dir/global_route.odb

# Start the detailed route only from a clean global route near timing
if {$overflow > 0} {
  error "route: global route overflows by $overflow, see $build_dir/congestion.rpt"
}
# The repair on routed wires after the detailed route takes the rest. A miss
# of over 250 ps here calls for a change of the floorplan instead.
set least_setup_slack -250
if {$setup_slack < $least_setup_slack} {
  error [format "route: setup %.1f ps or hold %.1f ps too far from closure for detailed routing" $setup_slack $hold_slack]
}

# Detailed route within the layers set above
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair setup and hold on the routed and extracted wires
set setup_margin 10
price_of_speed $area_per_period
repair_effort $repair_effort
repair_on_routed_wires $setup_margin $hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/route_drc.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

# Count the violations left
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set report [open $build_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations violations after detailed routing"

# Save the stage
write_db $build_dir/route.odb
write_def $build_dir/route.def
