# Flat timing across both levels

source flow/common/read_design.tcl
source flow/common/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set tile_module $::env(DESIGN_TILE)
set tile_count $::env(TILE_COUNT)
set report_dir $::env(REPORT_DIR)
set top_wires extracted
if {[info exists ::env(FLAT_TOP_PARASITICS)] && $::env(FLAT_TOP_PARASITICS) ne ""} {
  set top_wires $::env(FLAT_TOP_PARASITICS)
}
set clocks [expr {$top_wires eq "estimate" ? "ideal" : "propagated"}]
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
  set clocks $::env(FLAT_CLOCKS)
}
set path_count 5
set name flat_${mode}_$corner

# Check the inputs
if {$top_wires ni {extracted estimate}} {
  puts "flat timing: FAIL, FLAT_TOP_PARASITICS is $top_wires, either extracted or estimate expected"
  exit 1
}
if {$clocks ni {propagated ideal}} {
  puts "flat timing: FAIL, FLAT_CLOCKS is $clocks, either propagated or ideal expected"
  exit 1
}
set inputs [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC)]
if {$top_wires eq "extracted"} {
  lappend inputs $::env(TOP_SPEF)
} else {
  lappend inputs $::env(TOP_DB)
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "flat timing: FAIL, missing input [join $missing { }]"
  exit 1
}
file mkdir $report_dir
puts "flat timing: $::env(DESIGN) with $tile_module, mode $mode, corner $corner, constraints $::env(SDC)"
puts "flat timing: netlists $::env(TOP_NETLIST) $::env(TILE_NETLIST)"

# Estimated wires of the top
# The placed top is read on its own, with the tile as its abstract, and
# its wires are estimated from the placement and written as a SPEF. The
# session is then cleared for the flat netlists.
if {$top_wires eq "estimate"} {
  set top_spef $report_dir/${name}_top_estimate.spef
  read_kit_corner $::env(CORNER_LIBS)
  read_db $::env(TOP_DB)
  set_tile_wires
  estimate_parasitics -placement -spef_file $top_spef
  ord::clear
  puts "flat timing: ESTIMATE, the top's wires are estimated from the placement of $::env(TOP_DB), not extracted"
} else {
  set top_spef $::env(TOP_SPEF)
  puts "flat timing: the top's wires extracted, from $top_spef"
}

# Netlists of both levels, linked flat
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)
set tiles [get_cells -filter "ref_name == $tile_module"]
if {[llength $tiles] != $tile_count} {
  puts "flat timing: FAIL, [llength $tiles] copies of $tile_module, $tile_count expected"
  exit 1
}

# Parasitics of the top, then of each tile copy under its instance
read_spef $top_spef
if {$top_wires eq "estimate"} {
  file delete $top_spef
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "flat timing: parasitics of the top and of [llength $tiles] tile copies read, the tile's from $::env(TILE_SPEF)"

# Stop when more than one net in a thousand lacks parasitics in whole or in part
# A few constant nets carry no wire, so a handful is expected.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat timing: FAIL, parasitic annotation report not understood"
  exit 1
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set nets [llength [get_nets -hierarchical *]]
puts "flat timing: $unannotated of $nets nets without parasitics, $partial with them in part"
if {$unannotated + $partial > $nets / 1000} {
  puts "flat timing: FAIL, parasitics incomplete"
  exit 1
}

# Hide the tiles' registers from the constraints while they are read
# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's timing and in sign-off, where the tiles are
# blocks. The tiles' registers would move that mean about 20 ps earlier.
set tile_names {}
foreach tile $tiles {
  dict set tile_names [get_full_name $tile] 1
}
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
  lmap register [::flat_all_registers {*}$args] {
    if {[dict exists $::tile_names [lindex [split [get_full_name $register] /] 0]]} {
      continue
    }
    set register
  }
}

# Constraints, behind the built tree or with ideal clocks
# The wires come first, because the port budgets count from the clock
# arrivals that the constraints measure as they are read. A placed top has
# no tree yet, so its clocks are ideal unless FLAT_CLOCKS says otherwise.
if {$clocks eq "propagated"} {
  read_constraints_after_tree $::env(SDC)
} else {
  read_constraints $::env(SDC)
  puts "flat timing: IDEAL CLOCKS, the tile's tree and the top's clock wires are not timed"
}
foreach clock [all_clocks] {
  puts [format "flat timing: clock %s, period %.0f ps, port budgets from the mean arrival %.1f ps at the top's own registers" \
    [get_name $clock] [get_property $clock period] [mean_clock_arrival [get_name $clock]]]
}
rename ::all_registers {}
rename ::flat_all_registers ::all_registers

# Pins of the tile boundary by direction
set into_tiles {}
set out_of_tiles {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    switch [get_property $pin direction] {
      input {lappend into_tiles $pin}
      output {lappend out_of_tiles $pin}
    }
  }
}

# Print the worst paths through a set of pins, one line each
proc report_crossing {label delay pins} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts [format "      %-20s no constrained path" $label]
    return
  }
  foreach end $ends {
    puts [format "      %-20s slack %8.1f ps  %s -> %s" $label [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Write the worst paths in full, through a set of pins where one is given
proc write_paths {file delay pins} {
  set through [expr {[llength $pins] ? [list -through $pins] : {}}]
  with_output_to_variable paths {
    report_checks {*}$through -path_delay $delay -group_path_count $::path_count -fields {fanout capacitance slew input_pins}
  }
  set channel [open $file w]
  puts -nonewline $channel $paths
  close $channel
}

# Slack, whole and across the tile boundary
set misses 0
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set passed [expr {$worst >= 0.0}]
  incr misses [expr {!$passed}]
  puts [format "%s  %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" [expr {$passed ? "pass" : "MISS"}] $check $worst $total $failing]
  report_crossing "$check into tiles" $delay $into_tiles
  report_crossing "$check out of tiles" $delay $out_of_tiles
  write_paths $report_dir/${name}_$check.txt $delay {}
  write_paths $report_dir/${name}_${check}_into_tiles.txt $delay $into_tiles
  write_paths $report_dir/${name}_${check}_out_of_tiles.txt $delay $out_of_tiles
}
puts "flat timing: paths in $report_dir/${name}_*.txt"
set label ""
if {$top_wires eq "estimate"} {
  append label ", top wires ESTIMATED"
}
if {$clocks eq "ideal"} {
  append label ", clocks IDEAL"
}
puts "flat timing: [expr {$misses ? {FAIL} : {PASS}}], mode $mode, corner $corner$label, $misses misses"
exit [expr {$misses ? 1 : 0}]
