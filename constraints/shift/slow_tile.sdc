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
# An output of a far tile drives about 320 um of M6 back to the top, near
# 60 fF, so the tile's output buffers are sized for that load.
set_load 60 [all_outputs]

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
set shift_inputs [get_ports {rst_n scan_en scan_in* wr_* wk_* fl_* gr_*}]
set_input_delay {*}$outside -max $port_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

# Every output
set shift_outputs [get_ports {scan_out* cd_* cr_free*}]
set_output_delay {*}$outside -max $port_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
