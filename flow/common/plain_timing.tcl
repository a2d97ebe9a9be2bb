# Timing of a netlist on SPEF files, in the plain timer

source flow/common/read_design.tcl
source flow/common/corners.tcl
set name $::env(NAME)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read the corner's Liberty, the netlist and the wires
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach spef $::env(PARASITICS) {
  if {![file exists $spef]} {
    error "parasitics: no file $spef"
  }
  read_spef $spef
}
read_constraints_after_tree $::env(SDC)

# Slack
set summary [open $report_dir/$name.txt w]
puts $summary "netlist $::env(NETLIST) wires $::env(PARASITICS)"
puts $summary [format "wns %.1f" [worst_slack -max]]
puts $summary [format "tns %.1f" [total_negative_slack -max]]
puts $summary [format "hold %.1f" [worst_slack -min]]
close $summary

# Paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} > $report_dir/${name}_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/${name}_ends.txt

# Show the summary in the log
set summary [open $report_dir/$name.txt]
puts [read $summary]
close $summary
