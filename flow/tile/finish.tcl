# Slow tile finish

source flow/common/read_design.tcl
source flow/common/figures.tcl
set build_dir $::env(BUILD_DIR)

read_kit
read_db $build_dir/route.odb

# Fill the rows
# Decap cells come first and plain fillers close the narrow gaps. Every
# threshold is offered, because a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Check the routes again with the fill in place
# Decap cells carry M1 shapes that the router did not see.
drt::check_drc -output_file $build_dir/final_drc.rpt
set violations [count_violations $build_dir/final_drc.rpt]
puts "finish: $violations violations with the fill in place"

# Figures
report_cell_figures
report_design_area

# Save the final database, DEF and netlist
# The netlist leaves out the cells that hold no logic.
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

# The parasitics follow from the DEF by flow/common/extract.tcl
