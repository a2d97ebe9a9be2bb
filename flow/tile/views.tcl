# Slow tile views for the top

source flow/common/read_design.tcl
source flow/common/corners.tcl
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)

# Read one corner alone
# With several corners loaded, every view takes the slow clock-to-output.
read_kit_corner $::env(CORNER_LIBS)
read_db $build_dir/final.odb

# Time the tile behind its tree, without the port driver
# A driver in the constraints would be counted into every arc of the view.
# The wires come first, because the port budgets count from the clock
# arrivals that the constraints measure as they are read.
set_tile_wires
read_spef $build_dir/final.spef
set ::timing_view 1
read_constraints_after_tree $::env(SDC)

# Timing view of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# Abstract, with the M5 stripes as the power pins
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
