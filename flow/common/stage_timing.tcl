# Timing of a saved stage, one mode and one corner

source flow/common/read_design.tcl
source flow/common/corners.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# Read one corner alone, as sign-off does
read_kit_corner $::env(CORNER_LIBS)
read_db $build_dir/$stage.odb
set_tile_wires

# Wires from the placement before routing, extracted after it, or read from
# the SPEF files that PARASITICS names in turn
# The wires come before the constraints, because the port budgets count from
# the clock arrivals that the constraints measure as they are read.
switch -- $::env(PARASITICS) {
  extracted {
    set spef $build_dir/timing_${stage}_${mode}_$corner.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    foreach spef $::env(PARASITICS) {
      if {![file exists $spef]} {
        error "parasitics: $spef is neither placement, extracted nor a file"
      }
      read_spef $spef
    }
  }
}
read_constraints_after_tree $::env(SDC)
check_constraints

# Slack
set name ${stage}_${mode}_$corner
set summary [open $build_dir/timing_$name.txt w]
puts $summary "stage $stage mode $mode corner $corner wires $::env(PARASITICS)"
puts $summary [format "wns %.1f" [worst_slack -max]]
puts $summary [format "tns %.1f" [total_negative_slack -max]]
puts $summary [format "hold %.1f" [worst_slack -min]]
puts $summary [format "hold_tns %.1f" [total_negative_slack -min]]

# Paths
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pins} > $build_dir/timing_${name}_paths.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/timing_${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/timing_${name}_electrical.txt

# Every failing setup end with its worst path's start, where asked
if {[info exists ::env(FAILING_ENDS)]} {
  set ends [open $::env(FAILING_ENDS) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    puts $ends [format "%.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $ends
}

# Clock arrival at the registers, without derates
# The mean is the one that the port budgets count from. Derates come off
# for the spread, so that it shows the tree alone.
puts $summary [format "clock_mean %.1f" [expr {[mean_clock_arrival [get_name [lindex [all_clocks] 0]]] * 1.0}]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
with_output_to_variable latency {report_clock_latency -digits 1}
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $latency -> earliest latest spread]} {
  error "clock latency report not understood"
}
puts $summary "clock_min $earliest"
puts $summary "clock_max $latest"
puts $summary "clock_skew $spread"
close $summary

# Show the summary in the log
set summary [open $build_dir/timing_$name.txt]
puts [read $summary]
close $summary
