# Top floorplan

source flow/common/read_design.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
set build_dir $::env(BUILD_DIR)

read_kit
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the tiles and measure the top's own cells
# Each flop counts as the scan flop that replaces it.
set tiles [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  if {[$master isBlock]} {
    if {![regexp {gen_tile\W*(\d+)\W} [$inst getName] -> index]} {
      error "floorplan: block [$inst getName] is no tile of the generate loop"
    }
    dict set tiles $index $inst
    set tile_master $master
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[dict size $tiles] != 8} {
  error "floorplan: found [dict size $tiles] tiles, expected 8"
}

# Size column 0 from the synthesized area unless a provisional one is given
if {[info exists ::env(TOP_CELL_AREA)] && $::env(TOP_CELL_AREA) ne ""} {
  puts "floorplan: provisional top cell area $::env(TOP_CELL_AREA) um2 (netlist holds [format %.0f $cell_area])"
  set cell_area $::env(TOP_CELL_AREA)
} else {
  puts "floorplan: top cell area [format %.0f $cell_area] um2 from the netlist"
}

# Snap slots to the M5 track pitch across and to the row height upward,
# so every tile's pins land on tracks and channels stay equal.
set track_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [$site_object getHeight]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set slot_width [expr {int(ceil(($tile_width + $channel * $dbu) / double($track_pitch))) * $track_pitch}]
set margin_x [expr {int(($slot_width - $tile_width) / 2 / $track_pitch) * $track_pitch}]

# Snap slots upward to both the row height and the M4 track pitch
# The forwarded tile pins on the west and east edges are on M4, so every
# tile must stand on the M4 grid, mirrored or not. The slot is then the
# longest multiple of both that keeps the channel within its width, 9.72 um
# for the tile of 72.36 um.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set y_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set slot_height [expr {int(floor(($tile_height + $channel * $dbu) / double($y_grid))) * $y_grid}]

# Place each orientation so that the tile's M4 tracks fall on the top's
# A tile puts its M4 pins on its own tracks, which start half a track
# (0.012 um) above its origin. Mirrored about the x axis, a pin at y lies
# at the tile's height less y.
set m4_offset [expr {$m4_pitch / 4}]
set margin_nominal [expr {($slot_height - $tile_height) / 2}]
proc margin_on_grid {nominal residue pitch} {
  set low [expr {$nominal - (($nominal - $residue) % $pitch + $pitch) % $pitch}]
  return [expr {$nominal - $low <= $pitch / 2 ? $low : $low + $pitch}]
}
set margin_y [margin_on_grid $margin_nominal 0 $m4_pitch]
set margin_y_mirrored [margin_on_grid $margin_nominal [expr {((2 * $m4_offset - $tile_height) % $m4_pitch + $m4_pitch) % $m4_pitch}] $m4_pitch]
puts [format "floorplan: channels %.3f um across, tiles %.3f um (R0) and %.3f um (MX) above their slots' floor, %.3f um rows" \
  [expr {($slot_height - $tile_height) / double($dbu)}] [expr {$margin_y / double($dbu)}] [expr {$margin_y_mirrored / double($dbu)}] [expr {$slot_height / double($dbu)}]]

# Widen column 0 to hold the top's cells beside T0 and T7
set top_area [expr {$cell_area / $top_utilization}]
set tile_slots_area [expr {2.0 * [um $slot_width] * [um $slot_height]}]
set column0_um [expr {($top_area + $tile_slots_area) / (3.0 * [um $slot_height])}]
set column0 [expr {max($slot_width, int(ceil($column0_um * $dbu / $track_pitch)) * $track_pitch)}]

# Hold column 0 at its width at RTL freeze
# The outline is frozen with the RTL, and a later change of the top's cells
# moves its utilization rather than the die and the notch.
if {[info exists column0_frozen]} {
  puts [format "floorplan: column 0 held at %.3f um, %.3f um at %.0f%%" $column0_frozen [um $column0] [expr {100 * $top_utilization}]]
  set column0 [expr {int(round($column0_frozen * $dbu / $track_pitch)) * $track_pitch}]
}
set strip [expr {$column0 - $slot_width}]
set die_width [expr {$column0 + 3 * $slot_width}]
set die_height [expr {3 * $slot_height}]
set top_free [expr {[um $column0] * [um $die_height] - $tile_slots_area}]
puts [format "floorplan: die %.3f x %.3f um, column 0 %.3f um, slots %.3f x %.3f um" \
  [um $die_width] [um $die_height] [um $column0] [um $slot_width] [um $slot_height]]
puts [format "floorplan: top area %.0f um2, utilization %.1f%%" $top_free [expr {100.0 * $cell_area / $top_free}]]

initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place tiles in their slots
# T0 to T3 are mirrored so that their pins face the middle channel.
set tile_slots {
  0 {0 0 MX} 1 {1 0 MX} 2 {2 0 MX} 3 {3 0 MX}
  4 {1 1 R0} 5 {2 1 R0} 6 {3 1 R0} 7 {0 2 R0}
}
set slot_boxes {}
dict for {index slot} $tile_slots {
  lassign $slot column row orientation
  set slot_x [expr {$column == 0 ? $strip : $column0 + ($column - 1) * $slot_width}]
  set slot_y [expr {$row * $slot_height}]
  set inst [dict get $tiles $index]
  set tile_margin_y [expr {$orientation eq "MX" ? $margin_y_mirrored : $margin_y}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [um [expr {$slot_x + $margin_x}]] [um [expr {$slot_y + $tile_margin_y}]]]
  lappend slot_boxes [list $slot_x $slot_y [expr {$slot_x + $slot_width}] [expr {$slot_y + $slot_height}]]
}

# Block the notch for the register file
set notch [list $column0 [expr {2 * $slot_height}] $die_width $die_height]
create_blockage -region [lmap value $notch {um $value}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# Keep the top's wires in the long arm off M2 and M3
# Every cell of the long arm stands in a tile, whose abstract closes M1 to
# M5, so M2 and M3 are open there only in the channels. A net that runs along
# a channel on them misses its cycle (a tile's clock wire of 200 um on M2 had
# 500 ps of slew), while M6 over the tiles runs the same way at a quarter of
# the resistance. M4 stays open in the channels, and M2 and M3 stay open in
# the channel along column 0, where the cells at the top's edge reach their pins.
set long_arm [list [expr {$column0 + $margin_x}] 0 $die_width [expr {2 * $slot_height}]]
foreach layer {M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$long_arm
}

# Keep cells out of the channels around every tile
foreach box $slot_boxes {
  create_blockage -region [lmap value $box {um $value}]
}

# Cut rows to the top's area
# Rows span column 0 in the elbow band and only the outer strip above and below it.
set rows [$block getRows]
foreach row $rows {
  set row_y [[$row getBBox] yMin]
  set row_top [[$row getBBox] yMax]
  set row_name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set site_width [$row_site getWidth]
  odb::dbRow_destroy $row
  if {$row_y >= $slot_height && $row_top <= 2 * $slot_height} {
    set row_end $column0
  } else {
    set row_end $strip
  }
  set sites [expr {$row_end / $site_width}]
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $row_site 0 $row_y $orientation HORIZONTAL $sites $site_width
  }
}
puts "floorplan: [llength [$block getRows]] rows in the top's area"

# Scan flops
swap_scan_flops $scan_enable

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Put clock, reset and test on the short arm's outer edge beside the top slot
set_io_pin_constraint -region [format "left:%.3f-%.3f" [um $slot_height] [um [expr {2 * $slot_height}]]] \
  -pin_names [ports_matching {clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}]

# Put dispatch on the long arm's outer edge below the top slot
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 1.0 [expr {[um $column0] - 1.0}]] \
  -pin_names [ports_matching {disp_*}]

# Put return tags and flush at the short arm's end
set_io_pin_constraint -region [format "top:%.3f-%.3f" 1.0 [expr {[um $column0] - 1.0}]] \
  -pin_names [ports_matching {ld_* flush_*}]

# Put issue ports on the notch edges, port 0 and port 3 nearest the corner
# The notch edges lie inside the die, so these pins are placed one by one.
set issue_fields {
  iss_valid 1 iss_src1_tag 8 iss_src2_tag 8 iss_dst_valid 1 iss_dst_tag 8
  iss_class 2 iss_age 9 iss_payload 64
}
set pin_size [expr {int(round($pin_length * $dbu))}]
set pin_width [[[ord::get_db_tech] findLayer M5] getWidth]
set track_offset [expr {$pin_width / 2}]

# Keep pins three tracks clear of the notch obstruction, which the pin placer treats as metal.
set notch_clearance [expr {3 * $track_pitch}]
proc issue_bits {port} {
  set bits {}
  dict for {field width} $::issue_fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$field\[[expr {$port * $width + $bit}]\]"
    }
  }
  return $bits
}
set notch_y [expr {2 * $slot_height}]
set long_edge_bits [concat [issue_bits 0] [issue_bits 1] [issue_bits 2]]
set short_edge_bits [concat [issue_bits 3] [issue_bits 4] [issue_bits 5]]
set edge_start [expr {$column0 + $margin_x}]
set edge_span [expr {$slot_width - 2 * $margin_x}]
set step [expr {($edge_span / [llength $long_edge_bits]) / $track_pitch * $track_pitch}]
set index 0
foreach name $long_edge_bits {
  set x [expr {$edge_start + $index * $step + $track_offset}]
  place_pin -pin_name $name -layer M5 -pin_size [list [um $pin_width] [um $pin_size]] \
    -location [list [um $x] [um [expr {$notch_y - $notch_clearance - $pin_size / 2}]]]
  incr index
}
set edge_start [expr {$notch_y + $margin_y}]
set edge_span [expr {$slot_height - 2 * $margin_y}]
set step [expr {($edge_span / [llength $short_edge_bits]) / $track_pitch * $track_pitch}]
set index 0
foreach name $short_edge_bits {
  set y [expr {($edge_start + $index * $step) / $track_pitch * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer M4 -pin_size [list [um $pin_size] [um $pin_width]] \
    -location [list [um [expr {$column0 - $notch_clearance - $pin_size / 2}]] [um $y]]
  incr index
}
# Keep pins off the top's M5 stripes
# The stripes run to the die's bottom and top edges in the outer strips,
# where the top has rows, and a pin on one of them shorts to the supply.
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 2.7
set stripe_offset 0.3
set stripe_pair [expr {2 * $stripe_width + $stripe_spacing}]
set exclusions {}
for {set x $stripe_offset} {$x < [um $column0]} {set x [expr {$x + $stripe_pitch}]} {
  foreach edge {bottom top} {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {$x - 0.1}] [expr {$x + $stripe_pair + 0.1}]]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_min_distance {*}$exclusions

source flow/top/power.tcl

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
