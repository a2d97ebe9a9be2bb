# Slow tile placement

source flow/common/read_design.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set build_dir $::env(BUILD_DIR)

read_stage $build_dir/floorplan.odb $::env(SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# First global placement
global_placement -timing_driven -density $place_density

# Stitch the scan chains by flop location
stitch_scan_chains $scan_chains $build_dir/scan_chains.txt

# Buffer every port and mend slew, capacitance and fanout
# Case analysis holds the scan enable at 0 in functional mode, and repair
# leaves the loads of such a port as they are. Free it while its port buffer
# and tree are built, then hold it again.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -buffer_cell $port_buffer

# Drive each forwarded copy straight from its input pin
# Behind the input's port buffer a copy shared the wakeup compare's buffer
# tree and passed four or five cells, about 80 ps against its budget of 100
# ps. Its output buffer now takes the input pin's own net, and the buffer that
# synthesis put between the two is removed. Repair then shrank the buffer to
# a BUFx2 of 49 ps and moved others, and some copies were 1 to 3 ps short of
# hold at FF. The buffer is an RVT one, whose delay fits between the
# copy's setup budget at SS and its hold at FF, and repair leaves it. It stands by the input pin, so that
# the wire across the tile loads the copy and not the input's own logic. With
# the carried pairs on M4 beside them, a BUFx3 took 82 ps with its wire and
# missed by 7 ps at SS, and a BUFx6f met hold at FF by 0.3 ps, so the
# copies take a BUFx4f.
# The next tile's carried nets pass the same way, each through one LVT
# buffer by the pin that it leaves from. By the pin that they enter, 72 um
# of wire inside the tile stood between the buffer and its load, and the
# carried nets missed their 110 ps by 15 to 48 ps at SS; left to repair, the
# buffer became a chain of four cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc copy_name {name suffix} {
  regsub {^([^\[]+)} $name "\\1$suffix"
}
proc input_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -filter "direction == input" $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set forward_names [input_names $forward_inputs]
set westward_names [input_names $carried_outputs]
set carried_names [concat [input_names $carried_inputs] $westward_names]
set forwarded 0
set carried 0
foreach name [concat $forward_names $carried_names] {
  set is_forwarded [expr {$name in $forward_names}]
  set copy [copy_name $name $forward_suffix]
  set input_net [[$block findBTerm $name] getNet]
  set output_net [[$block findBTerm $copy] getNet]
  set output_buffer ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  set buffer_input ""
  foreach iterm [$output_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set between_net [$buffer_input getNet]
  $output_buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $input_net
  if {$is_forwarded} {
    replace_cell [$output_buffer getName] $forward_buffer
  } else {
    replace_cell [$output_buffer getName] $carried_buffer
  }
  set_dont_touch [$output_buffer getName]
  set pin_name [expr {$is_forwarded ? $name : $copy}]
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  if {[$pin_box xMin] < [[$block getDieArea] xMax] / 2} {
    $output_buffer setLocation [expr {[$pin_box xMax] + $dbu}] [$pin_box yMin]
  } else {
    $output_buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  }
  $output_buffer setPlacementStatus PLACED
  # Remove the buffers left without a load between the two pins
  # Besides synthesis' buffer, timing-driven placement can put one of its own
  # behind it, so the chain is followed back to the input pin's net.
  set net $between_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set left_buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match "BUF*" [[$left_buffer getMaster] getName]]} {
      break
    }
    set upstream [[$left_buffer findITerm A] getNet]
    odb::dbInst_destroy $left_buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
  if {$is_forwarded} {
    incr forwarded
  } else {
    incr carried
  }
}
puts "place: $forwarded forwarded copies driven from their input pins, $carried carried nets driven by their output pins, [llength $westward_names] of them westward"
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Legal placement
detailed_placement

# Repair setup on placed wires, keeping the buffer at every port
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
improve_placement
check_placement

# Connect the supplies of the cells that repair added
global_connect
check_supplies
check_constraints

# Figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save the stage
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
