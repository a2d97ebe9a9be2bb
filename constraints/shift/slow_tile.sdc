# Slow tile, scan shift mode

# Clock, the scan clock on the tile's only clock port
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan shift on, as the top does in shift mode
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]
set port_budget [expr {0.4 * $period}]

# Every input
set shift_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in* wr_* wk_* fl_* gr_* next_*}]
set_input_delay {*}$outside -max $port_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

# Every output
set shift_outputs [concat [get_ports {scan_out* cd_* cr_free*}] $forward_outputs $carried_east $carried_west]
set_output_delay {*}$outside -max $port_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
