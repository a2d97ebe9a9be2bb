# Estimated power per instance

set def_file $::env(POWER_DEF)
set sdc_file $::env(POWER_SDC)
set table_file $::env(POWER_TABLE)
set activity $::env(POWER_ACTIVITY)
set skip_master [expr {[info exists ::env(POWER_SKIP_MASTER)] ? $::env(POWER_SKIP_MASTER) : ""}]

# Kit, tile abstract and typical Liberty
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(POWER_EXTRA_LEF)]} {
  read_lef $::env(POWER_EXTRA_LEF)
}
foreach lib [concat $::env(TYPICAL_LIBS) [expr {[info exists ::env(POWER_EXTRA_LIB)] ? $::env(POWER_EXTRA_LIB) : ""}]] {
  read_liberty $lib
}

# Layout and constraints
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires from the routed parasitics where they exist, else from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Give every net without a clock the same toggle rate
# Clock nets keep the rate that their clock sets.
set_power_activity -global -activity $activity -duty 0.5
puts "power: global activity $activity per clock cycle, duty 0.5"

# Write one row per instance in watts
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq $skip_master || [$inst liberty_cell] eq "NULL"} {
    continue
  }
  set parts [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $master {*}$parts] \t]
  set total [expr {$total + [lindex $parts 3]}]
  incr count
}
close $table
puts [format "power: %d instances, %.4f mW in %s" $count [expr {$total * 1e3}] $table_file]
