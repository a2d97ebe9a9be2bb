# Worst paths through the ECO's logic, one layout at SS

source flow/common/read_design.tcl
source flow/common/corners.tcl
set label $::env(LABEL)

read_kit_corner $::env(CORNER_LIBS)
read_db $::env(DATABASE)
set_tile_wires
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
read_constraints_after_tree $::env(SDC)

# Ends that the tile enables reach
# The credit ends in disp_ready, and the steering in the tile write
# registers and the enables of their clock gates. The new registers exist
# only after the ECO.
set groups [dict create \
  disp_ready {u_dispatch.disp_ready*/D} \
  tile_write {u_dispatch.wr_valid*/D u_dispatch.gen_tile_write*/D} \
  write_gate {u_dispatch.gen_tile_write*.u_write_gate.u_icg/ENA} \
  tile_enable {u_config_regs.tile_enable*/D u_config_regs.enables_pending*/D}]

set summary [open $::env(OUT) a]
close [open $::env(PATHS) w]
dict for {group patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    if {$group eq "tile_enable" && [string match before* $label]} {
      continue
    }
    error "eco paths: no pin matches $patterns"
  }
  set path [lindex [find_timing_paths -path_delay max -from [all_registers] -to $pins -group_path_count 1] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $summary [format "%s %s %.1f ps from %s to %s" $label $group $slack $start $end]
  puts [format "eco paths: %s %s %.1f ps" $label $group $slack]
  report_checks -path_delay max -from [all_registers] -to $pins -fields {fanout capacitance slew} -format full_clock_expanded >> $::env(PATHS)
}
close $summary
