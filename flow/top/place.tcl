# Top placement

source flow/common/read_design.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
set build_dir $::env(BUILD_DIR)

read_kit
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build_dir/floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Drive every tile input from its own strong buffer
# A net to a far tile runs about 300 um over the tiles on M6 and M7 with no
# cell on the way, because the channels hold none. Repair must neither remove
# the driver nor add repeaters behind it, which could only stand in the top's
# own area. The clock is left to the tree.
set tile_nets [open $build_dir/tile_nets.txt w]
set driven 0
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set name "tile_drive_$driven"
    insert_buffer -buffer_cell $tile_driver -net $net -load_pins $pin \
      -buffer_name $name -net_name ${name}_net

    # Find the new driver by the tile pin, because the names get a number appended
    set driven_net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $driven_net -filter "direction == output"]]
    set_dont_touch $driver
    set_dont_touch $driven_net
    puts $tile_nets "[get_full_name $pin] [get_full_name $driven_net] [get_full_name $driver]"
    incr driven
  }
}
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      puts $tile_nets "[get_full_name $pin] [get_full_name $net]"
    }
  }
}
close $tile_nets
puts "place: $driven tile inputs driven by $tile_driver, nets in $build_dir/tile_nets.txt"

# Buffer the ports
# Case analysis holds the test inputs, so those are buffered by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# First global placement
global_placement -timing_driven -density $place_density

# Stitch the top's scan chains by flop location
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt

# Place again with the chains in
global_placement -timing_driven -incremental -density $place_density

# Mend slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement

# Repair setup on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set unit [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $unit / $unit}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    incr cell_count
  }
}
puts [format "place: %d cells of %.0f um2 in %.0f um2 of rows, utilization %.1f%%" \
  $cell_count $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "place: wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]

# Save the stage
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
