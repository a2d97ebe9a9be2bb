# Tile views from the placed tile

source flow/common/read_design.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Read one corner alone, so that the view takes that corner's delays
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_DB)

# Time the tile without the port driver, which a view would count into every arc
set ::timing_view 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view_dir/$::env(DESIGN)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
