# Slow tile routing

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/tile/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

read_kit_corners
read_db $build_dir/cts.odb
read_constraints_after_tree $sdc
set_tile_wires
layout_dont_use

# Keep every signal and the clock at M5 and below
# M6 and above belong to the top, which crosses the tile there.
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
write_guides $build_dir/route.guide

# Measure the port budgets again on the routed clock wires
estimate_parasitics -global_routing
read_constraints_after_tree $sdc

# Repair on the global routes
# Slew first, with a margin and the scan enable free: sign-off's timer read
# 111.8 ps at an output where the flow's read 105.9 ps against the 110 ps
# limit, on the same SPEF (run 030). Then setup at the slow corner, then hold
# at both corners with the scan enable free, as after the tree. The routes
# of the changed nets follow at the end.
set setup_margin 25
set hold_margin 5
price_of_speed $area_per_period
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental
global_connect
check_supplies

# Figures at global route
estimate_parasitics -global_routing
report_cell_figures
report_worst_slack -max
report_tns
report_worst_slack -min

# Detailed route
# Start at M2, as the global route does, and use M1 only inside the pins.
# A wire or patch on M1 beside a pin can widen the cell's M1 over its V0,
# which must keep exactly the width of the V0.
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Count the violations left
set violations [count_violations $build_dir/route_drc.rpt]
puts "route: $violations violations after detailed routing"

# Save the stage
write_db $build_dir/route.odb
write_def $build_dir/route.def
