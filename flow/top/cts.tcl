# Top clock tree

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

# Read both corners with the tile's timing view of each
read_kit_corners
read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_db $build_dir/place.odb
read_constraints $sdc
set_tile_wires
layout_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Keep the clock multiplexer as instantiated
# The tree builder would otherwise move the AO22 and give it another
# threshold. The tree then starts at its output, next to the clk pin.
set clock_mux [get_cells u_clock_mux.u_mux_ao22]
set_dont_touch $clock_mux

# Build one tree from the multiplexer to the tiles and the top's registers
# The tile pins are sinks whose own insertion the tree builder reads from
# the clock tree paths of the tile's timing view, so the top's registers
# come out delayed to the tiles' registers. LVT buffers alone. A bound on
# skew is an option of the tree builder alone, so the tool layer passes it
# in CLOCK_TREE_OPTIONS. Without one the builder spends skew on the tile
# paths and opens the tile pin window to about 90 ps at SS.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tool_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tool_options
report_cts
unset_dont_touch $clock_mux

# Route the clock wires into the tiles at the default rule
# Each tile's clk pin hangs on one wire of up to 200 um from the edge of the
# top's slot, because the channels hold no cells. At wider width or spacing
# the router takes those wires round the crowded mouth of the middle channel,
# and the far tiles' pins saw 400 to 560 ps of slew against about 210 to 260
# ps at the default rule. Double width alone from a BUFx24 (run 019) gave 190
# and 233 ps at T3 and T6, and since the tree estimates these wires on M5,
# their pins came 50 to 60 ps early and the skew over both levels rose to
# 92 and 111 ps.
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  set pin [get_pins -of_objects $tile -filter "direction == input && is_clock"]
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
  $net setNonDefaultRule NULL
}

# Useful skew of the faster grade
# At 1.111 ns the flush port paths end at the global select's slow
# candidate registers, and the fast loop ends at the issue words. Both have
# slack to spare after them (run 027): the issue words drive only the issue
# outputs, with over 300 ps to spare, and the slow candidates pass 88 to
# 153 ps on. Their clock pins get one buffer for each leaf net ahead of
# them, before repair, about 20 ps. The wakeup copies beside the issue words
# keep their clock, because the wakeup loop starts there.
estimate_parasitics -placement
if {$::env(AKITA_PERIOD_NS) < $useful_skew_below_ns} {
  set skew_count 0
  foreach entry $useful_skew_registers {
    lassign $entry pattern depth
    for {set stage 0} {$stage < $depth} {incr stage} {
      set groups {}
      foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_clock"] {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
      }
      dict for {net loads} $groups {
        set buffer [insert_buffer -buffer_cell $useful_skew_cell -load_pins $loads \
          -buffer_name useful_skew -net_name useful_skew]
        set_dont_touch $buffer
        incr skew_count
      }
    }
    puts "clock tree: $depth useful skew buffers ahead of $pattern"
  }
  puts "clock tree: $skew_count useful skew buffers in all"
}

# Time against the tree
# The tree's wires are estimated first, because the port budgets count from
# the clock arrivals that the constraints measure as they are read.
estimate_parasitics -placement
read_constraints_after_tree $sdc
report_clock_latency -clocks clk -scenes slow -include_internal_latency
report_clock_latency -clocks clk -scenes fast -include_internal_latency

# Repair setup at the slow corner with the tile drivers kept
set setup_margin 25
price_of_speed $area_per_period
repair_effort $repair_effort
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Repair hold at both corners with the scan enable free, as in the tile
set hold_margin 5
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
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
