# Top clock arrival figures, one corner

source flow/common/read_design.tcl
source flow/common/corners.tcl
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
} else {
  estimate_parasitics -placement
}
read_constraints_after_tree $::env(SDC)

# Take the derates off, so that the arrivals show the tree alone
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read one clock tree path table of the tile's clk pin from its view
# The view gives the earliest and latest register of the tile behind its
# pin, against the slew at the pin.
proc clock_tree_path_table {lib_file timing_type} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\s*\(\s*template_2\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $text -> slews]} {
    error "clock: no slew index in $lib_file"
  }
  set pin_start [string first {pin("clk")} $text]
  set arc_start [string first "timing_type : $timing_type;" $text $pin_start]
  if {$pin_start < 0 || $arc_start < 0} {
    error "clock: no $timing_type arc on clk in $lib_file"
  }
  if {![regexp -start $arc_start {cell_rise\s*\(\s*template_2\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> delays]} {
    error "clock: no rising $timing_type table in $lib_file"
  }
  return [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $delays] ,]]
}

# Look up a table at a slew, straight between its points
proc table_value {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $delays $i]
  set y1 [lindex $delays [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Find the latest rising clock arrival at a pin, in ps
proc clock_pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile pins and the tiles' registers behind them
sta::find_timing_cmd 1
set earliest [clock_tree_path_table $tile_lib min_clock_tree_path]
set latest [clock_tree_path_table $tile_lib max_clock_tree_path]
set summary [open $build_dir/timing_${stage}_clock_$corner.txt w]
puts $summary "stage $stage corner $corner wires $::env(PARASITICS)"
set tile_pins {}
set tile_registers {}
set tile_last 0.0
foreach tile [get_cells -filter "ref_name == $::env(DESIGN_TILE)"] {
  set pin [get_pins -of_objects $tile -filter "direction == input && is_clock"]
  set arrival [clock_pin_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set first [expr {$arrival + [table_value $earliest $slew]}]
  set last [expr {$arrival + [table_value $latest $slew]}]
  lappend tile_pins $arrival
  lappend tile_registers [expr {($first + $last) / 2.0}]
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
