# Top clock arrival figures, one corner

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/top/clock_tables.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
set tile_lib $::env(TILE_CORNER_LIB)

# Read one corner alone, as sign-off does
read_kit_corner $::env(CORNER_LIBS)
read_db $build_dir/$stage.odb
set_tile_wires
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} elseif {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
read_constraints_after_tree $::env(SDC)

# Take the derates off, so that the arrivals show the tree alone
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Tile pins and the tiles' registers behind them
sta::find_timing_cmd 1
set summary [open $build_dir/timing_${stage}_clock_$corner.txt w]
puts $summary "stage $stage corner $corner wires $::env(PARASITICS)"
set tile_pins {}
set tile_registers {}
set tile_last 0.0
foreach row [tile_clock_arrivals $::env(DESIGN_TILE) $tile_lib] {
  lassign $row tile pin arrival slew first last mean
  lappend tile_pins $arrival
  lappend tile_registers $mean
  set tile_last [expr {max($tile_last, $last)}]
  puts $summary [format "tile %s pin %.1f slew %.1f registers %.1f to %.1f" [get_full_name $tile] $arrival $slew $first $last]
}

# The top's own registers and clock gates
set top_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(DESIGN_TILE)} {
    lappend top_arrivals [clock_pin_arrival $pin]
  }
}

# Summary
set tile_mean [mean_of $tile_registers]
set top_mean [mean_of $top_arrivals]
set top_first [tcl::mathfunc::min {*}$top_arrivals]
set top_last [tcl::mathfunc::max {*}$top_arrivals]
puts $summary [format "tile_pin_min %.1f" [tcl::mathfunc::min {*}$tile_pins]]
puts $summary [format "tile_pin_max %.1f" [tcl::mathfunc::max {*}$tile_pins]]
puts $summary [format "tile_pin_window %.1f" [expr {[tcl::mathfunc::max {*}$tile_pins] - [tcl::mathfunc::min {*}$tile_pins]}]]
puts $summary [format "tile_register_mean %.1f" $tile_mean]
puts $summary [format "top_register_min %.1f" $top_first]
puts $summary [format "top_register_max %.1f" $top_last]
puts $summary [format "top_register_mean %.1f" $top_mean]
puts $summary [format "top_offset %.1f" [expr {$top_mean - $tile_mean}]]
puts $summary [format "insertion_max %.1f" [expr {max($top_last, $tile_last)}]]
close $summary

# Show the summary in the log
set summary [open $build_dir/timing_${stage}_clock_$corner.txt]
puts [read $summary]
close $summary
