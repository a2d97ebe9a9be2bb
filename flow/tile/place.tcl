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
# hold at FF. The buffer is an RVT BUFx3, whose delay fits between the
# copy's setup budget at SS and its hold at FF, and repair leaves it. It stands by the input pin, so that
# the wire across the tile loads the copy and not the input's own logic.
set block [ord::get_db_block]
set forwarded 0
set forward_names {}
foreach pattern $forward_inputs {
  foreach port [get_ports -filter "direction == input" $pattern] {
    lappend forward_names [get_full_name $port]
  }
}
foreach name $forward_names {
  set copy [regsub {^([a-z_]+)} $name "\\1$forward_suffix"]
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
  $buffer_input disconnect
  $buffer_input connect $input_net
  replace_cell [$output_buffer getName] $forward_buffer
  set_dont_touch [$output_buffer getName]
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $output_buffer setLocation [expr {[$pin_box xMax] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
  $output_buffer setPlacementStatus PLACED
  if {[llength [$between_net getITerms]] == 1 && [llength [$between_net getBTerms]] == 0} {
    set synthesis_buffer [[lindex [$between_net getITerms] 0] getInst]
    if {[llength [$synthesis_buffer getITerms]] > 0 && [string match "BUF*" [[$synthesis_buffer getMaster] getName]]} {
      odb::dbInst_destroy $synthesis_buffer
      odb::dbNet_destroy $between_net
    }
  }
  incr forwarded
}
puts "place: $forwarded forwarded copies driven from their input pins"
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
