# Top routing

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/top/settings.tcl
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

# Global route
utl::redirectStringBegin
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
set global_report [utl::redirectStringEnd]
puts $global_report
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
  set layer_length [dict create]
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == $::env(DESIGN_TILE)"]]]
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "route: %s, %d tile nets, worst slew %.1f ps at %s" $label [llength $nets] $worst_slew $worst_pin]
  foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
    set pin [get_pins -of_objects $tile -filter "direction == input && is_clock"]
    puts [format "route: %s, clock slew %.1f ps at %s" $label [get_property $pin slew_max] [get_full_name $pin]]
  }
}
report_tile_nets "global route"

# Repair on the global routes
# Setup at the slow corner, then hold at both corners with the scan enable
# free, as after the tree. The routes of the changed nets follow at the end.
set setup_margin 25
set hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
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
set least_setup_slack -25
if {$setup_slack < $least_setup_slack || $hold_slack < 0} {
  error [format "route: setup %.1f ps or hold %.1f ps too far from closure for detailed routing" $setup_slack $hold_slack]
}

# Detailed route within the layers set above
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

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
