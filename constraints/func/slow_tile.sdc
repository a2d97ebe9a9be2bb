# Slow tile, functional mode

# Clock
source constraints/common/grade.sdc
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan shift off, as the top does in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port loads
# An output of a far tile drives about 200 um of M6 and M7 back to the top,
# some 55 fF behind up to 4 kohm, so a lumped load would pass a BUFx4f that the
# wire's resistance then slows past the slew limit at the top's receiver. The
# outputs take 70 fF at a transition of at most 110 ps, which only a
# BUFx12f-class driver gives. A forwarded copy drives one channel's width to
# the next tile.
set forward_outputs [get_ports {rst_n_out scan_en_out wk_valid_out* wk_tag_out* fl_valid_out fl_age_out*}]
set tile_outputs [get_ports {cd_* cr_free* scan_out*}]
set_load 70 $tile_outputs
set_load 5 $forward_outputs
set_max_transition 110 $tile_outputs

# A carried net of the next tile drives a hop of up to 115 um to that
# tile's pins, or up to about 170 um back to the top's receiver, about 25 fF.
set carried_east [get_ports {next_wr_*_out next_gr_*_out}]
set carried_west [get_ports {next_cd_*_out next_cr_free_out*}]
set_load 25 [concat $carried_east $carried_west]
set_max_transition 110 [concat $carried_east $carried_west]

# Leave the driver out where timing views are written, because there it
# would be counted into every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  source constraints/common/port_driver.sdc
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input leaves a top register and crosses up to 320 um of buffered wire,
# which takes about half of this budget
set input_budget [expr {0.4 * $period}]

# Tile registers drive every output, and the top keeps the rest of the cycle
# for the wire back and its candidate stage
set output_budget [expr {0.6 * $period}]

# Write
set write_inputs [get_ports wr_*]
set_input_delay {*}$outside -max $input_budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Wakeup, compared in the cycle it arrives
set wakeup_inputs [get_ports -filter "direction == input" wk_*]
set_input_delay {*}$outside -max $input_budget $wakeup_inputs
set_input_delay {*}$outside -min 0 $wakeup_inputs

# Flush
set flush_inputs [get_ports -filter "direction == input" fl_*]
set_input_delay {*}$outside -max $input_budget $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs

# Grant
set grant_inputs [get_ports gr_*]
set_input_delay {*}$outside -max $input_budget $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

# Reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Candidates
set candidate_outputs [get_ports cd_*]
set_output_delay {*}$outside -max $output_budget $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs

# Free count
set free_outputs [get_ports cr_free*]
set_output_delay {*}$outside -max $output_budget $free_outputs
set_output_delay {*}$outside -min 0 $free_outputs

# Scan outputs go to top pins, with the top's share of a pin budget
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $input_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Forwarded copies
# A copy leaves within 110 ps of its input, about 30 ps of which the early
# and late clocks of the budgets' reference register take. With 15 ps a
# channel, the third tile of a row then sees its input 250 ps after the
# first, so the top delivers to the first tile within 250 ps and every tile
# within its 500 ps.
set forward_budget [expr {$period - $input_budget - 110 - 35}]
set_output_delay {*}$outside -max $forward_budget $forward_outputs
set_output_delay {*}$outside -min 0 $forward_outputs

# Carried nets
# A carried net crosses the tile within 110 ps of its input, as a forwarded
# copy does, in either direction.
set carried_input_ports [get_ports -filter "direction == input" {next_*}]
set_input_delay {*}$outside -max $input_budget $carried_input_ports
set_input_delay {*}$outside -min 0 $carried_input_ports
set_output_delay {*}$outside -max $forward_budget [concat $carried_east $carried_west]
set_output_delay {*}$outside -min 0 [concat $carried_east $carried_west]
