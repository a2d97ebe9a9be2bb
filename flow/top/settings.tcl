# Akita-IQ top layout settings

# Outline
set top_utilization 0.45
set column0_frozen 112.080
set channel 9.9
set site asap7sc7p5t

# Layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_top_layer M9

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_length 0.4
set pin_min_distance 0.144

# Drivers of the long nets to the tiles
set tile_driver BUFx12f_ASAP7_75t_L
set tile_driver_padding 4
set tile_receiver BUFx4f_ASAP7_75t_L
set fence_density 0.3
set fence_least_cells 16

# Tile nets that span more than a slot are held to their span plus this, in um
set long_net_span 82.0
set long_net_allowance 20.0

# Slew limit at the pins of the tile nets at SS, in ps, for the route's figures
set tile_pin_slew_limit 320.0

# Tiles whose registers' mean clock arrival at SS comes more than this
# before the latest tile's get delay ahead of their leaf clock buffer, in ps.
# At 30 ps T6's registers stood 29.4 ps before T5's on the 900 MHz layout
# and the skew over both levels read 104.1 ps (run 030).
set tile_clock_window 20.0
set tile_clock_delay_cell BUFx4_ASAP7_75t_L
set tile_clock_delay_rounds 3

# Tiles of the short arm, beside the top, and of the long arm's lower row
set short_arm_tiles {0 7}
set lower_row_tiles {1 2 3}

# Scan
set scan_chains 4
set scan_enable scan_en

# Placement
set place_density 0.60

# Repair
# The repairs spend up to this many percent of area on a percent of the
# period, at high effort. The default price and effort stopped setup repair
# of the 900 MHz grade with the core two fifths empty and the flush paths
# 24 to 27 ps short (runs 027 and 029).
set area_per_period 20
set repair_effort high

# Useful skew
# Grades with a period under this, in ns, clock these registers the given
# number of buffers later than the tree does (flow/top/cts.tcl)
set useful_skew_below_ns 1.2
set useful_skew_cell BUFx4_ASAP7_75t_L
set useful_skew_registers {
  {u_global_select.gen_port*.word* 1}
  {u_global_select.slow_alu* 1} {u_global_select.slow_branch* 1} {u_global_select.slow_muldiv* 1} {u_global_select.slow_memory* 1}
}
