# Hand-off views of one level

source flow/common/read_design.tcl
source flow/common/corners.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set view $::env(VIEW)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# Read one corner alone, with the tile's abstract and view where it is a block
read_kit_corner $::env(CORNER_LIBS)
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DATABASE)
set_tile_wires
read_spef $::env(SPEF)

switch $view {
  timing {
    # Time the level behind its tree, without the port driver
    # A driver in the constraints would be counted into every arc of the view.
    set ::timing_view 1
    read_constraints_after_tree $::env(SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
    puts "views: $out_dir/${design}_$corner.lib"
    if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
      write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
      puts "views: $::env(ABSTRACT)"
    }
  }
  constraints {
    # Write the mode's constraints as the timer reads them behind the tree
    read_constraints_after_tree $::env(SDC)
    write_sdc $out_dir/${design}_$::env(MODE).sdc
    puts "views: $out_dir/${design}_$::env(MODE).sdc from $::env(SDC) at $corner"
  }
  default {
    error "views: VIEW is timing or constraints, not $view"
  }
}
