# Akita-IQ top, scan shift mode

# Clock, through the clock multiplexer at the root
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Select the scan clock at the root multiplexer
set_case_analysis 1 [get_ports test_mode]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Hold the scan enable at every tile too
# A tile's timing view passes scan_en to scan_en_out with no logic function,
# so the constant would stop at the first tile of each row. Where the tiles
# are netlists, their buffers carry it and the pins are hierarchical.
set tile_scan_enables [get_pins -quiet -filter "is_hierarchical == 0" */scan_en]
if {[llength $tile_scan_enables] > 0} {
  set_case_analysis 1 $tile_scan_enables
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port loads
set_load 5 [all_outputs]

# Leave the driver out where timing views are written, because there it
# would be counted into every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  source constraints/common/port_driver.sdc
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set port_budget [expr {0.4 * $period}]

# Every input but the scan clock, the stopped functional clock included
set shift_inputs [get_ports {clk rst_n test_mode scan_en scan_in* disp_valid* disp_cfg* disp_src1_* disp_src2_* disp_dst_* disp_class* disp_age* disp_payload* ld_* flush_*}]
set_input_delay {*}$outside -max $port_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

# Every output
set shift_outputs [all_outputs]
set_output_delay {*}$outside -max $port_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
