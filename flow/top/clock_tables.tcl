# Clock arrivals at the tiles' registers, read through the tile's timing view
#
# The tile's view gives, for its clk pin, the earliest and latest clock tree
# path to its registers against the slew at the pin. A tile's register
# arrivals are then the pin's arrival plus those two delays.

# Read one clock tree path table of the tile's clk pin from its view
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

# Latest rising clock arrival at a pin, in ps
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

# Each tile's clk pin, its arrival and slew, and its registers' first, last and mean arrival
proc tile_clock_arrivals {tile_master tile_lib} {
  set earliest [clock_tree_path_table $tile_lib min_clock_tree_path]
  set latest [clock_tree_path_table $tile_lib max_clock_tree_path]
  set rows {}
  foreach tile [get_cells -filter "ref_name == $tile_master"] {
    set pin [get_pins -of_objects $tile -filter "direction == input && is_clock"]
    set arrival [clock_pin_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set first [expr {$arrival + [table_value $earliest $slew]}]
    set last [expr {$arrival + [table_value $latest $slew]}]
    lappend rows [list $tile $pin $arrival $slew $first $last [expr {($first + $last) / 2.0}]]
  }
  return $rows
}
