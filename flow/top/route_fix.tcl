# Top routing, the last violations

source flow/common/read_design.tcl
source flow/top/settings.tcl
set build_dir $::env(BUILD_DIR)

read_kit
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $build_dir/route.odb
set block [ord::get_db_block]

# Route again from the routed wires with other random draws
# The router rests once two starts leave the same violations. Taking the
# wires of the nets in the violations out and routing them anew (32 nets)
# raised 25 violations to 777, so the wires stay, and each further start
# draws other choices until no violation is left or the draws run out.
set report [open $build_dir/route_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route repair: $left violations left by the route"
set seeds [expr {$left > 0 ? {11 23 37} : {}}]
file copy -force $build_dir/route_drc.rpt $build_dir/route_fix_drc.rpt
foreach seed $seeds {
  detailed_route -or_seed $seed -output_drc $build_dir/route_fix_drc.rpt -verbose 1
  set report [open $build_dir/route_fix_drc.rpt]
  set left [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "route repair: $left violations after the start with seed $seed"
  if {$left == 0} {
    break
  }
}

# Count the violations left
set violations 0
set report [open $build_dir/route_fix_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "route repair: $violations violations after routing them again"

# Save the stage
write_db $build_dir/route_fix.odb
write_def $build_dir/route_fix.def
