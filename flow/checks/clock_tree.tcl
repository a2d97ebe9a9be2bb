# Flat clock insertion and skew across both levels

set insertion_limit 600.0
set skew_limit 100.0
set corner $::env(CORNER)
set mode $::env(MODE)
set tile_module $::env(DESIGN_TILE)

# Stop with a clear message when an input is missing
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(SDC)]
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "clock tree: FAIL, missing input [join $missing { }]"
  exit 1
}
puts "clock tree: $::env(DESIGN) with $tile_module, mode $mode, corner $corner"
puts "clock tree: netlists $::env(TOP_NETLIST) $::env(TILE_NETLIST)"

# Netlists of both levels, linked flat
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

# Parasitics of the top, then of each tile copy under its instance
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $tile_module"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "clock tree: parasitics of the top and of [llength $tiles] tile copies read"
if {[llength $tiles] != 8} {
  puts "clock tree: FAIL, [llength $tiles] copies of $tile_module, 8 expected"
  exit 1
}

# Stop when more than one net in a thousand has no parasitics
# A few constant nets carry no wire, so a handful is expected.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "clock tree: FAIL, parasitic annotation report not understood"
  exit 1
}
set nets [llength [get_nets -hierarchical *]]
puts "clock tree: $unannotated of $nets nets without parasitics"
if {$unannotated > $nets / 1000} {
  puts "clock tree: FAIL, parasitics incomplete"
  exit 1
}

# Constraints, with the built tree and without derates
# The derates come off so that the figures show the tree alone, as the
# insertion and skew targets are stated.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock [get_clocks $::env(CLOCK)]

# Latest rising arrival at every register clock pin, in ps
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
  set name [get_full_name $pin]
  set owner top
  if {[regexp {^(gen_tile\[\d+\]\.u_slow_tile)/} [string map {\\ {}} $name] -> tile_name]} {
    set owner $tile_name
  }
  lappend arrivals [list [sta::time_sta_ui [$pin arrival rise max]] $owner $name]
}
if {![llength $arrivals]} {
  puts "clock tree: FAIL, no register is clocked by $::env(CLOCK)"
  exit 1
}

# Spread per level and over the block
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_owner earliest_pin
lassign [lindex $sorted end] latest latest_owner latest_pin
set owners [lsort -unique [lmap entry $arrivals {lindex $entry 1}]]
foreach owner $owners {
  set values [lmap entry $arrivals {if {[lindex $entry 1] ne $owner} continue; lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "      %-26s %6d registers, arrival %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" $owner [llength $values] $low $high $mean [expr {$high - $low}]]
}
set skew [expr {$latest - $earliest}]
set misses 0
set passed [expr {$latest <= $insertion_limit}]
incr misses [expr {!$passed}]
puts [format "%s  insertion: latest %.1f ps at %s, limit %.0f ps" [expr {$passed ? "pass" : "MISS"}] $latest $latest_pin $insertion_limit]
set passed [expr {$skew <= $skew_limit}]
incr misses [expr {!$passed}]
puts [format "%s  skew: %.1f ps over %d registers, earliest %.1f ps at %s, limit %.0f ps" [expr {$passed ? "pass" : "MISS"}] $skew [llength $arrivals] $earliest $earliest_pin $skew_limit]
puts "clock tree: [expr {$misses ? {FAIL} : {PASS}}], mode $mode, corner $corner, $misses misses"
exit [expr {$misses ? 1 : 0}]
