# Akita-IQ top, functional mode

# Clock, through the clock multiplexer at the root
source constraints/common/grade.sdc
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Select the functional clock at the root multiplexer
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold the scan enable at every tile too
# A tile's timing view passes scan_en to scan_en_out with no logic function,
# so the constant would stop at the first tile of each row. Where the tiles
# are netlists, their buffers carry it and the pins are hierarchical.
set tile_scan_enables [get_pins -quiet -filter "is_hierarchical == 0" */scan_en]
if {[llength $tile_scan_enables] > 0} {
  set_case_analysis 0 $tile_scan_enables
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port loads
set issue_outputs [get_ports iss_*]
set other_outputs [get_ports {disp_ready scan_out*}]
set_load 10 $issue_outputs
set_load 5 $other_outputs

# Leave the driver out where timing views are written, because there it
# would be counted into every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  source constraints/common/port_driver.sdc
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set pin_budget [expr {0.4 * $period}]

# Dispatch
set dispatch_inputs [get_ports {disp_valid* disp_cfg* disp_src1_* disp_src2_* disp_dst_* disp_class* disp_age* disp_payload*}]
set_input_delay {*}$outside -max 500 $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set_output_delay {*}$outside -max $pin_budget [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Return tags from the distant load unit
set return_inputs [get_ports ld_*]
set_input_delay {*}$outside -max 685 $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs

# Flush
set flush_inputs [get_ports flush_*]
set_input_delay {*}$outside -max 625 $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs

# Issue ports
set_output_delay {*}$outside -max 440 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# Reset and test
set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $pin_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $pin_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
