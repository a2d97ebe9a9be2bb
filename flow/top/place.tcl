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

# Drive the tile inputs from strong buffers
# A net to a far tile runs about 300 um over the tiles on M6 and M7 with no
# cell on the way, because the channels hold none. The wakeup, flush and reset
# nets are shared by the tiles of an arm. One buffer drives the pins of such a
# net in the short arm, and one in each row of the long arm, because a single
# wire to all six tiles of the long arm reached 406 ps of slew at T3 from a
# BUFx12f. Repair must neither remove the drivers nor add repeaters behind
# them, which could only stand in the top's own area. The clock is left to
# the tree.
set tile_nets [open $build_dir/tile_nets.txt w]
set tile_inputs [dict create]
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {![regexp {gen_tile\W*(\d+)\W} [get_full_name $tile] -> index]} {
      error "place: no tile index in [get_full_name $tile]"
    }
    set row [expr {$index in $short_arm_tiles ? "short" : ($index in $lower_row_tiles ? "lower" : "upper")}]
    dict lappend tile_inputs [list [get_full_name $net] $row] $pin
  }
}
set driven 0
set shared 0
dict for {group pins} $tile_inputs {
  set net_name [lindex $group 0]
  set name "tile_drive_$driven"
  insert_buffer -buffer_cell $tile_driver -net [get_nets $net_name] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net

  # Find the new driver by a tile pin, because the names get a number appended
  set driven_net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_cells -of_objects [get_pins -of_objects $driven_net -filter "direction == output"]]
  set_dont_touch $driver
  set_dont_touch $driven_net
  foreach pin $pins {
    puts $tile_nets "[get_full_name $pin] [get_full_name $driven_net] [get_full_name $driver]"
  }
  incr driven
  if {[llength $pins] > 1} {
    incr shared
  }
}

# Receive every tile output in one buffer
# Left to repair, the buffers on the tile outputs gathered at the mouth of
# the middle channel, some 500 in 100 um2, where the detailed route found
# more nets than tracks. Each output gets one receiver, fenced below with the
# drivers of its row, and repair adds nothing on the wire from the tile.
set received 0
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name "tile_receive_$received"
    set receiver [insert_buffer -buffer_cell $tile_receiver -net $net -buffer_name $name -net_name ${name}_net]
    set tile_net [get_nets -of_objects $pin]
    set_dont_touch $receiver
    set_dont_touch $tile_net
    puts $tile_nets "[get_full_name $pin] [get_full_name $tile_net] [get_full_name $receiver]"
    incr received
  }
}
close $tile_nets
puts "place: $driven tile input nets driven by $tile_driver, $shared of them shared by several tiles, $received tile outputs received by $tile_receiver, nets in $build_dir/tile_nets.txt"

# Fence the drivers and receivers of the long arm along the top's edges
# Left to the placer, they gather at the mouth of the middle channel, and
# every net to the long arm then leaves the top there. Those of the upper
# row stand along the top's east edge, so that their nets cross over T4 to
# T6 on M6 at every height. Those of the lower row stand along the top's
# south edge above T0, so that their nets go down over T0 and along the
# lower row.
set elbow_right 0
set strip_right ""
set elbow_bottom ""
set elbow_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set elbow_right [expr {max($elbow_right, [$box xMax])}]
  set strip_right [expr {$strip_right eq "" ? [$box xMax] : min($strip_right, [$box xMax])}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == $elbow_right} {
    set elbow_bottom [expr {$elbow_bottom eq "" ? [$box yMin] : min($elbow_bottom, [$box yMin])}]
    set elbow_top [expr {max($elbow_top, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set fenced [dict create upper {} lower {}]
set fenced_area [dict create upper 0.0 lower 0.0]
foreach line [split [string trim [read [open $build_dir/tile_nets.txt]]] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line pin net driver
  regexp {gen_tile\W*(\d+)\W} $pin -> index
  if {$index in $short_arm_tiles} {
    continue
  }
  set side [expr {$index in $lower_row_tiles ? "lower" : "upper"}]
  if {$driver ni [dict get $fenced $side]} {
    dict lappend fenced $side $driver
    set master [[$block findInst $driver] getMaster]
    dict set fenced_area $side [expr {[dict get $fenced_area $side] + double([$master getWidth]) * [$master getHeight]}]
  }
}
set upper_width [expr {int(ceil([dict get $fenced_area upper] / $fence_density / ($elbow_top - $elbow_bottom)))}]
set lower_height [expr {int(ceil([dict get $fenced_area lower] / $fence_density / ($elbow_right - $upper_width - $strip_right)))}]
set fence_boxes [dict create \
  upper [list [expr {$elbow_right - $upper_width}] $elbow_bottom $elbow_right $elbow_top] \
  lower [list $strip_right $elbow_bottom [expr {$elbow_right - $upper_width}] [expr {$elbow_bottom + $lower_height}]]]
dict for {side drivers} $fenced {
  set region [odb::dbRegion_create $block "tile_drivers_$side"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $fence_boxes $side]
  set group [odb::dbGroup_create $region "tile_drivers_$side"]
  foreach driver $drivers {
    $group addInst [$block findInst $driver]
  }
  lassign [dict get $fence_boxes $side] x0 y0 x1 y1
  puts [format "place: %d drivers and receivers of the %s row fenced in (%.2f, %.2f) to (%.2f, %.2f) um" \
    [llength $drivers] $side [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Buffer the ports
# Case analysis holds the test inputs, so those are buffered by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# First global placement
# The drivers and receivers of the tile nets gather at the mouth of the
# middle channel, where the first detailed route left 7,668 violations in a
# few square microns with more nets than tracks. Padding on the drivers and a
# placement that makes room where routes crowd spread them out.
set_placement_padding -masters $tile_driver -left $tile_driver_padding -right $tile_driver_padding
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the top's scan chains by flop location
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt

# Place again with the chains in
global_placement -timing_driven -routability_driven -incremental -density $place_density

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
