# Synthesis of one level

set top $::env(SYNTH_TOP)
set build_dir $::env(SYNTH_BUILD_DIR)
set sdc $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)
set black_boxes [expr {[info exists ::env(SYNTH_BLACK_BOXES)] ? $::env(SYNTH_BLACK_BOXES) : ""}]
set_thread_count $::env(THREADS)

# Libraries
# Bar the flops without a scan twin, so that every flop maps to DFFHQN and
# the layout can swap it for SDFH. Scan flops and clock gates come only from
# the RTL wrappers and the scan swap.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
  SDF*
}
read_liberty -dont_use $barred {*}$::env(SLOW_LIBS)

# Design rules
# Keep every register of the RTL and its polarity, so that the sign-off
# check of the RTL can pair registers by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates and clock multiplexer cells
set wrapper_cells [get_cells -hierarchical -quiet {*u_icg *u_select_inv *u_mux_ao22}]
if {[llength $wrapper_cells]} {
  set_dont_touch $wrapper_cells
}

# Write the inner stages beside the netlist
# They guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $build_dir/stages

# Reports
report_results > $build_dir/synth_results.txt
report_cell_usage -flat > $build_dir/synth_cells.txt
report_design_area > $build_dir/synth_area.txt
report_estimate > $build_dir/synth_estimate.txt
report_checks -path_count 10 > $build_dir/synth_paths.txt

write_netlist $build_dir/synth.v
