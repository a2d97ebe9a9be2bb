# Slow tile layout settings

# Outline
set utilization 0.52
# Placed cells stand about five points above the start, most of it the
# BUFx12f-class drivers of the outputs to the top and the buffers of repair
set utilization_range {0.50 0.58}
# The margin only keeps the rows' end cells clear of the pins
set core_margin 0.54
# The outline frozen with the RTL (doc/plan.rst, RTL freeze), in um. Every
# grade keeps it; the netlist of a grade then starts near, not at, the
# target utilization.
set frozen_die {71.658 71.820}
set start_utilization_range {0.50 0.54}
set site asap7sc7p5t

# Layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set pin_layer M5
set pin_edge bottom

# Shared inputs enter on the west edge and leave, driven anew, on the east
set forward_layer M4
set forward_inputs {rst_n scan_en wk_valid* wk_tag* fl_valid fl_age*}
set forward_suffix _out

# The next tile's inputs pass from west to east, its outputs from east to west
# The fields stand in the order of the top's packed structures of the
# per-tile nets, whose bits the top spreads two outputs to an input at the
# tiles that carry nothing.
set carried_inputs {next_wr_* next_gr_*}
set carried_outputs {next_cd_* next_cr_free*}
set carried_input_fields {next_wr_valid next_wr_src1_valid next_wr_src1_tag next_wr_src1_ready
  next_wr_src2_valid next_wr_src2_tag next_wr_src2_ready next_wr_dst_valid next_wr_dst_tag
  next_wr_class next_wr_age next_wr_payload next_gr_valid next_gr_accept}
set carried_output_fields {next_cd_valid next_cd_src1_tag next_cd_src2_tag next_cd_dst_valid
  next_cd_dst_tag next_cd_class next_cd_age next_cd_payload next_cr_free}
# A BUFx6f drives a hop of 115 um within the feedthrough's 110 ps, and a
# BUFx12f would take 37 um2 more and grow the outline past its goal
set carried_buffer BUFx6f_ASAP7_75t_L

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid, M5 stripes as the tile's power pins
set rail_width 0.018
set stripe_layer M5
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4
# The floorplan centres the stripes on the core from this place on the tracks
set stripe_offset 0.3

# Scan
set scan_chains 4
set scan_enable scan_en

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set forward_buffer BUFx4f_ASAP7_75t_R

# Repair
# The repairs spend up to this many percent of area on a percent of the
# period. The default price stopped setup repair of the 900 MHz grade at
# the top with the core two fifths empty (run 027); the tile takes the same.
set area_per_period 20
