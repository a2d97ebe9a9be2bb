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
# net at each tile of the short arm, and one in each row of the long arm,
# because a single wire to all six tiles of the long arm reached 406 ps of
# slew at T3 from a BUFx12f, and one wire to both T0 and T7 340 ps at T0.
# Repair must neither remove the drivers nor add repeaters behind them,
# which could only stand in the top's own area. The clock is left to the
# tree.
# The shared inputs of the long arm's second and third tiles come from the
# tile before them in the row, across one channel, and get no driver here,
# and neither do the tied inputs of the feedthroughs that carry nothing.
set tiles [get_cells -filter "ref_name == $::env(DESIGN_TILE)"]
proc driven_from_tile_or_tie {net tiles} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_cells -of_objects $driver] in $tiles || [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set tile_nets [open $build_dir/tile_nets.txt w]
set tile_inputs [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin lib_pin_name] eq "clk" || [driven_from_tile_or_tie $net $tiles]} {
      continue
    }
    if {![regexp {gen_tile\W*(\d+)\W} [get_full_name $tile] -> index]} {
      error "place: no tile index in [get_full_name $tile]"
    }
    set row [expr {$index in $short_arm_tiles ? "short$index" : ($index in $lower_row_tiles ? "lower" : "upper")}]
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
# The forwarded copies drive the next tile or nothing, and get no receiver.
set received 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set top_loads {}
    foreach load $loads {
      if {[get_cells -of_objects $load] ni $tiles} {
        lappend top_loads $load
      }
    }
    if {[llength $top_loads] == 0} {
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
# row stand along the top's east edge, and those of the lower row along its
# south edge above T0. In each band the far tiles' cells stand nearest the
# mouth of the middle channel, at the top's south-east corner, and the near
# tiles' behind them, so that the longest nets are no longer than the path
# from that corner to the far tile's pins.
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
set fenced [dict create]
set fenced_area [dict create upper 0.0 lower 0.0]
set tile_area [dict create]
# A far tile whose nets the tile before it carries keeps only its scan
# inputs here, a handful of cells, and they join the fence of that tile.
set tile_lines [split [string trim [read [open $build_dir/tile_nets.txt]]] \n]
set drivers_of [dict create]
foreach line $tile_lines {
  if {[llength $line] == 3 && [regexp {gen_tile\W*(\d+)\W} [lindex $line 0] -> index]} {
    dict lappend drivers_of $index [lindex $line 2]
  }
}
foreach line $tile_lines {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line pin net driver
  regexp {gen_tile\W*(\d+)\W} $pin -> index
  if {$index in $short_arm_tiles} {
    continue
  }
  if {[llength [lsort -unique [dict get $drivers_of $index]]] < $fence_least_cells && ($index - 1) ni $short_arm_tiles} {
    incr index -1
  }
  set side [expr {$index in $lower_row_tiles ? "lower" : "upper"}]
  if {![dict exists $fenced $index] || $driver ni [dict get $fenced $index]} {
    dict lappend fenced $index $driver
    set master [[$block findInst $driver] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set fenced_area $side [expr {[dict get $fenced_area $side] + $area}]
    dict set tile_area $index [expr {([dict exists $tile_area $index] ? [dict get $tile_area $index] : 0.0) + $area}]
  }
}
set upper_width [expr {int(ceil([dict get $fenced_area upper] / $fence_density / ($elbow_top - $elbow_bottom)))}]
set lower_height [expr {int(ceil([dict get $fenced_area lower] / $fence_density / ($elbow_right - $upper_width - $strip_right)))}]

# Cut each band into one fence a tile, far tiles first from the corner
set fence_boxes [dict create]
set y $elbow_bottom
foreach index [lsort -integer -decreasing [lsearch -all -inline -not -regexp [dict keys $fenced] "^([join $lower_row_tiles |])\$"]] {
  set height [expr {($elbow_top - $elbow_bottom) * [dict get $tile_area $index] / [dict get $fenced_area upper]}]
  set top_edge [expr {min($elbow_top, int(ceil($y + $height)))}]
  dict set fence_boxes $index [list [expr {$elbow_right - $upper_width}] $y $elbow_right $top_edge]
  set y $top_edge
}
set x [expr {$elbow_right - $upper_width}]
foreach index [lsort -integer -decreasing $lower_row_tiles] {
  if {![dict exists $fenced $index]} {
    continue
  }
  set width [expr {($elbow_right - $upper_width - $strip_right) * [dict get $tile_area $index] / [dict get $fenced_area lower]}]
  set left_edge [expr {max($strip_right, int(floor($x - $width)))}]
  dict set fence_boxes $index [list $left_edge $elbow_bottom $x [expr {$elbow_bottom + $lower_height}]]
  set x $left_edge
}
dict for {index drivers} $fenced {
  set region [odb::dbRegion_create $block "tile_drivers_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $fence_boxes $index]
  set group [odb::dbGroup_create $region "tile_drivers_$index"]
  foreach driver $drivers {
    $group addInst [$block findInst $driver]
  }
  lassign [dict get $fence_boxes $index] x0 y0 x1 y1
  puts [format "place: %d drivers and receivers of T%d fenced in (%.2f, %.2f) to (%.2f, %.2f) um" \
    [llength $drivers] $index [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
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

# Stitch the top's scan chains by flop location, keeping the scan outputs' port buffers
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt 1

# Place again with the chains in
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Mend slew, capacitance and fanout
# Case analysis holds the test inputs, and repair would leave their nets
# unbuffered, so the scan enable would reach some 1,500 flops through one
# buffer. They are freed while repair runs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
