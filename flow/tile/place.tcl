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
