# Power per instance at the typical corner

set table_file $::env(POWER_TABLE)
set skip_master [expr {[info exists ::env(POWER_SKIP_MASTER)] ? $::env(POWER_SKIP_MASTER) : ""}]
set from_activity [info exists ::env(POWER_SAIF)]

# Typical Liberty of the kit, and of the tile where it is a block
foreach lib [concat $::env(TYPICAL_LIBS) [expr {[info exists ::env(POWER_EXTRA_LIB)] ? $::env(POWER_EXTRA_LIB) : ""}]] {
  read_liberty $lib
}

# Read the final netlists, or a layout for an estimate
# Netlists are linked without the LEF views, so that each tile copy stays a
# level of hierarchy of its own.
if {[info exists ::env(POWER_NETLIST)]} {
  foreach netlist $::env(POWER_NETLIST) {
    read_verilog $netlist
  }
  link_design $::env(POWER_DESIGN)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::env(POWER_EXTRA_LEF)]} {
    read_lef $::env(POWER_EXTRA_LEF)
  }
  read_def $::env(POWER_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Wires from the extracted parasitics where they exist, else from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Read the tile's parasitics into each copy that the netlist holds
if {[info exists ::env(POWER_TILE_SPEF)]} {
  set copies [get_cells -filter "ref_name == $::env(POWER_TILE_MODULE)"]
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(POWER_TILE_SPEF)
  }
  puts "power: [llength $copies] copies of $::env(POWER_TILE_MODULE) with the parasitics of $::env(POWER_TILE_SPEF)"
}

# Constraints behind the built tree, with the SDC's drivers and loads
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Annotate the simulated activity, or give every net the same toggle rate
if {$from_activity} {
  read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
  set label "from the activity in $::env(POWER_SAIF)"
} else {
  # Clock nets keep the rate that their clock sets
  set_power_activity -global -activity $::env(POWER_ACTIVITY) -duty 0.5
  set label "ESTIMATE at a toggle rate of $::env(POWER_ACTIVITY) per cycle"
}
report_power

# Write one row per instance of this level in watts
# Cells below a tile copy belong to the tile's own table. Each pin's activity
# is counted by where it came from: power takes a net's activity from its
# driver, so a pin that the simulation annotated can still end up without
# activity when its driver has none.
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set count 0
set origins [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {$master eq $skip_master || [$inst liberty_cell] eq "NULL" || [string first / $name] >= 0} {
    continue
  }
  set parts [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] $master {*}$parts] \t]
  set totals [lmap sum $totals part $parts {expr {$sum + $part}}]
  incr count
  foreach pin [get_pins -of_objects $inst] {
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
close $table
lassign $totals internal switching leakage total
puts [format "power: %d instances, %.3f mW (internal %.3f, switching %.3f, leakage %.4f) %s, in %s" \
  $count [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $label $table_file]

# Report the whole netlist, with every tile copy where the netlist holds them
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "power: the whole netlist %.3f mW (internal %.3f, switching %.3f, leakage %.4f) %s" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $label]

# Judge the share of pins whose activity the simulation gave
set pins [tcl::mathop::+ 0 {*}[dict values $origins]]
puts "power: pin activity by origin, [join [lmap {origin number} $origins {format "%s %d" $origin $number}] {, }]"
if {$from_activity} {
  set simulated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
  set clocks [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
  set share [expr {$pins ? double($simulated + $clocks) / $pins : 0.0}]
  puts [format "power: %.1f%% of %d pins take their activity from the simulation or their clock" [expr {100.0 * $share}] $pins]
  if {$share < $::env(POWER_MIN_ANNOTATED)} {
    puts [format "MISS  activity: %.1f%% of the pins take it from %s under %s, at least %.0f%% needed" \
      [expr {100.0 * $share}] $::env(POWER_SAIF) $::env(POWER_SAIF_SCOPE) [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
    exit 1
  }
}
