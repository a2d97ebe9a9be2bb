# Slow tile clock tree

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/tile/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

read_kit_corners
read_db $build_dir/place.odb
read_constraints $sdc
set_tile_wires
layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Build the tree from the clk pin on the south edge
# LVT buffers alone, as for the flops, with the strongest at the root.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
report_cts

# Time against the tree
# The tree's wires are estimated first, because the port budgets count from
# the clock arrivals that the constraints measure as they are read.
estimate_parasitics -placement
read_constraints_after_tree $sdc
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes fast

# Repair setup at the slow corner, keeping the buffer at every port
# The margin keeps slack in hand for the routed wires and for flat timing
# at the top.
set setup_margin 25
price_of_speed $area_per_period
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Repair hold at both corners with the scan enable free
# Freeing scan_en times the scan paths into each flop's SI pin as well, so
# that one repair covers functional and shift hold. Both modes clock the
# same tree from the same pin.
set hold_margin 5
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]

# Legal placement
detailed_placement
check_placement

# Connect the supplies of the new cells
global_connect
check_supplies
check_constraints

# Figures
estimate_parasitics -placement
report_cell_figures
report_worst_slack -max
report_tns
report_worst_slack -min

# Save the stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
