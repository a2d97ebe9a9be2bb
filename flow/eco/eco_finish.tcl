# Top ECO: threshold swaps, fill and the final layout
#
# Reads the ECO's routed layout after its repair and second route, swaps the
# cells of paths still short of the margin to their SLVT twins, fills the
# rows again, checks that no start cell moved and writes the final database,
# DEF and netlist.

source flow/common/read_design.tcl
source flow/common/corners.tcl
source flow/common/figures.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
set build_dir $::env(BUILD_DIR)
set sdc $::env(SDC)

read_kit_corners
read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_def $::env(IN_DEF)
read_constraints_after_tree $sdc
set_tile_wires
layout_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The routed layout before fill
drt::check_drc -output_file $build_dir/eco_route_drc.rpt
puts "eco: [count_violations $build_dir/eco_route_drc.rpt] violations after the routes"

# Swap the cells of the paths still short to their SLVT twins
# A twin has the same footprint and pins as its LVT or RVT cell, so the
# wires stay and no cell moves. Each round takes the cells of the paths below
# the margin and is taken back if the worst setup slack does not rise or if
# hold at either corner falls below its margin, or below the hold slack
# before the swaps where the repair left that under the margin. Flip-flops and clock gates
# keep their cells, since the kit's sequential cells are read in LVT alone,
# and a twin needs timing in the libraries read.
set setup_margin 10
set hold_margin 5
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
proc slvt_twin {master} {
  if {[string match ICG* $master] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return NULL
  }
  [ord::get_db] findMaster $twin
}
set swapped 0
set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
for {set round 1} {$round <= 8} {incr round} {
  set before [worst_slack -max]
  if {$before >= $setup_margin} {
    break
  }
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne "NULL"} {
        dict set candidates [$inst getName] [list $inst [$inst getMaster] $twin]
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst master twin
    $inst swapMaster $twin
  }
  set after [worst_slack -max]
  set hold [worst_slack -min]
  if {$after <= $before || $hold < $hold_floor} {
    dict for {name entry} $candidates {
      lassign $entry inst master twin
      $inst swapMaster $master
    }
    puts [format "eco: SLVT round %d taken back, setup %.1f to %.1f ps, hold %.1f ps" $round $before $after $hold]
    break
  }
  incr swapped [dict size $candidates]
  puts [format "eco: SLVT round %d, %d cells swapped, setup %.1f to %.1f ps, hold %.1f ps" \
    $round [dict size $candidates] $before $after $hold]
}
puts "eco: $swapped cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min

# Fill the rows again
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
# A DEF carries no rules of global connection: those of the top's grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_supplies
drt::check_drc -output_file $build_dir/final_drc.rpt
puts "eco: [count_violations $build_dir/final_drc.rpt] violations with the fill in place"

# Figures
report_cell_figures
report_design_area

# Check that no start cell moved, fill aside
set handle [open $build_dir/eco_start_cells.txt]
set moved {}
set missing 0
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
close $handle
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
puts "eco: no start cell moved; $missing start cells are gone, the old fill and the swept gates"

# Save the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
