# Placed timing of the top in one mode

source flow/common/read_design.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)

read_kit
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build_dir/place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary figures
set summary [open $build_dir/timing_$mode.txt w]
puts $summary "mode $mode"
puts $summary [format "wns %.1f" [worst_slack -max]]
puts $summary [format "tns %.1f" [total_negative_slack -max]]
puts $summary [format "hold %.1f" [worst_slack -min]]
close $summary

# Paths
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/timing_${mode}_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pins} > $build_dir/timing_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/timing_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/timing_${mode}_electrical.txt
check_setup -verbose > $build_dir/timing_${mode}_check.txt
