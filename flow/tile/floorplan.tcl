# Slow tile floorplan

source flow/common/read_design.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)

read_kit
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Give each carried net the buffer that placement keeps
# Placement drives a carried copy from its input pin through one buffer by
# the output pin, and neither pin gets a port buffer. Synthesis' buffer
# between the two takes that cell here, so that the count holds what is built.
set carried_ports 0
foreach pattern [concat $carried_inputs $carried_outputs] {
  foreach port [get_ports -filter "direction == input" $pattern] {
    set name [get_full_name $port]
    set copy [regsub {^([^\[]+)} $name "\\1$forward_suffix"]
    set input_net [[$block findBTerm $name] getNet]
    set copy_net [[$block findBTerm $copy] getNet]
    set buffer ""
    foreach iterm [$copy_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match "BUF*" [[$buffer getMaster] getName]]
        || [[$buffer findITerm A] getNet] ne $input_net} {
      error "floorplan: $copy is not driven by a buffer from $name"
    }
    replace_cell [$buffer getName] $carried_buffer
    incr carried_ports 2
  }
}
puts "floorplan: $carried_ports carried pins, [expr {$carried_ports / 2}] carried buffers"

# Cell area, counting each flop as the scan flop that replaces it and a
# buffer at every other port but the clock
proc master_area {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set port_count [expr {[llength [$block getBTerms]] - 1 - $carried_ports}]
set cell_area [expr {$cell_area + $port_count * [master_area [$db findMaster $port_buffer]]}]

# Square core at the target utilization, on the row and site grid
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {double([$site_object getWidth]) / $unit}]
set row_height [expr {double([$site_object getHeight]) / $unit}]
# The rows come first, an even count up to the square's side, and the width
# is then taken from the area over their height. Taken from the side alone,
# the width counted the rows' rounding a second time and gave 72.144 um
# against the 71.982 um of the outline goal.
set side [expr {sqrt($cell_area / $utilization)}]
set rows [expr {2 * int(ceil($side / $row_height / 2))}]
set sites [expr {int(ceil($cell_area / $utilization / ($rows * $row_height) / $site_width))}]
# The frozen outline stands for every grade. The core it leaves must be a
# whole number of rows and sites, and hold the netlist within the target
# utilization's range.
if {[info exists frozen_die]} {
  lassign $frozen_die frozen_width frozen_height
  set derived [format "%.3f x %.3f" [expr {$sites * $site_width + 2 * $core_margin}] [expr {$rows * $row_height + 2 * $core_margin}]]
  set rows [expr {round(($frozen_height - 2 * $core_margin) / $row_height)}]
  set sites [expr {round(($frozen_width - 2 * $core_margin) / $site_width)}]
  if {abs($rows * $row_height + 2 * $core_margin - $frozen_height) > 1e-6
      || abs($sites * $site_width + 2 * $core_margin - $frozen_width) > 1e-6} {
    error "floorplan: the frozen die $frozen_width x $frozen_height um is no whole number of rows and sites inside the margin"
  }
  set frozen_utilization [expr {$cell_area / ($rows * $row_height * $sites * $site_width)}]
  lassign $start_utilization_range least most
  if {$frozen_utilization < $least || $frozen_utilization > $most} {
    error [format "floorplan: the netlist fills %.3f of the frozen core, outside %.2f to %.2f" $frozen_utilization $least $most]
  }
  puts "floorplan: frozen die $frozen_width x $frozen_height um, the target utilization alone gives $derived um"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, %d rows, utilization %.3f" \
  $cell_area $core_width $core_height $rows [expr {$cell_area / $core_width / $core_height}]]

# Scan flops
swap_scan_flops $scan_enable

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Centre the stripes on the core
# The rails beyond the outer stripes then have the same length at both
# edges. With the first stripe 0.3 um from the left edge, the last stood
# 4.4 um from the right, and the output buffers there dropped 0.417% of the
# supply against the tile's 0.4%. The stripes keep their place on the M5 tracks.
set stripe_pair [expr {2 * $stripe_width + $stripe_spacing}]
set stripe_count [expr {int(($core_width - $stripe_pair) / $stripe_pitch) + 1}]
set centred [expr {($core_width - ($stripe_count - 1) * $stripe_pitch - $stripe_pair) / 2.0}]
set stripe_offset [expr {$stripe_offset + round(($centred - $stripe_offset) / 0.048) * 0.048}]
puts [format "power: %d stripe pairs from %.3f um" $stripe_count $stripe_offset]

# Power grid
# Rails on M1 and M2 follow the rows. The M5 stripes are the tile's power
# pins, which the top's M6 straps land on from above.
define_pdn_grid -name tile -pins $stripe_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $stripe_layer -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid tile -layers [list M1 M2]
add_pdn_connect -grid tile -layers [list M2 $stripe_layer]
pdngen

# Port names in the order of their patterns
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pairs of pins level across the tile on M4
# A forwarded input enters on the west edge and its copy leaves on the east
# edge. The next tile's carried inputs pass the same way, and its carried
# outputs enter on the east edge and leave on the west. Each pair shares one
# M4 track height, so it crosses a channel straight to the next tile. The
# carried pairs stand nearest the pin edge, where the next tile's pins and
# the top's drivers lie, and the forwarded pairs above them. Every carried
# input pair stands beside the two carried output pairs that the top feeds
# from it where the tile carries nothing.
proc copy_name {name suffix} {
  regsub {^([^\[]+)} $name "\\1$suffix"
}
proc field_bits {fields} {
  set bits {}
  foreach field [lreverse $fields] {
    set names {}
    foreach port [get_ports -quiet "${field}*"] {
      set name [get_full_name $port]
      if {[regexp "^${field}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
        lappend names [list [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    if {[llength $names] == 0} {
      error "pins: no port of the carried field $field"
    }
    foreach entry [lsort -integer -index 0 $names] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}
set output_bits [field_bits $carried_output_fields]
set input_bits [field_bits $carried_input_fields]
set pairs {}
for {set group 0} {2 * $group < [llength $output_bits] || $group < [llength $input_bits]} {incr group} {
  foreach name [lrange $output_bits [expr {2 * $group}] [expr {2 * $group + 1}]] {
    lappend pairs [list [copy_name $name $forward_suffix] $name]
  }
  if {$group < [llength $input_bits]} {
    set name [lindex $input_bits $group]
    lappend pairs [list $name [copy_name $name $forward_suffix]]
  }
}
set carried_count [llength $pairs]
if {$carried_count != [llength $output_bits] + [llength $input_bits]} {
  error "pins: $carried_count carried pairs placed of [expr {[llength $output_bits] + [llength $input_bits]}]"
}
foreach name [ports_in_order $forward_inputs] {
  if {[get_property [get_ports $name] direction] eq "input"} {
    lappend pairs [list $name [copy_name $name $forward_suffix]]
  }
}
set pair_step [expr {max(0.144, int(floor(($core_height - 2.0) / [llength $pairs] / 0.048)) * 0.048)}]
set pair_y [expr {0.012 + round(($core_margin + 1.0 - 0.012) / 0.048) * 0.048}]
foreach pair $pairs {
  lassign $pair west east
  place_pin -pin_name $west -layer $forward_layer -location [list 0.042 $pair_y] -pin_size {0.084 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer $forward_layer -location [list [expr {$die_width - 0.042}] $pair_y] -pin_size {0.084 0.024} -force_to_die_boundary
  set pair_y [expr {$pair_y + $pair_step}]
}
puts [format "pins: %d carried and %d forwarded pairs on %s, %.3f um apart, up to %.2f um" \
  $carried_count [expr {[llength $pairs] - $carried_count}] $forward_layer $pair_step [expr {$pair_y - $pair_step}]]

# Pin groups along the south edge, from the west end
# The per-tile nets of the far tiles run about 200 um from the top, so the
# groups are packed at the west end, nearest the top, with no spare room
# between them. The clock follows them, near the middle of the edge, so that
# the tree starts near the centre.
set pin_groups [list \
  candidates [ports_in_order {cd_valid* cd_src1_tag* cd_src2_tag* cd_dst_valid* cd_dst_tag* cd_class* cd_age* cd_payload*}] \
  free_count [ports_in_order {cr_free*}] \
  grant [ports_in_order {gr_valid gr_accept*}] \
  write [ports_in_order {wr_valid wr_src1_valid wr_src1_tag* wr_src1_ready wr_src2_valid wr_src2_tag* wr_src2_ready \
    wr_dst_valid wr_dst_tag* wr_class* wr_age* wr_payload*}] \
  scan [ports_in_order {scan_in* scan_out*}]]

# Give each group a stretch of the edge with room for its pins between the
# stripes. A group wider than the gap between two stripes cannot stay in one
# run of pins, so the pins take their places inside the stretch by wire
# length. Pins take every second M5 track.
set pin_pitch [expr {2 * 0.048}]
set stripe_pair [expr {2 * $stripe_width + $stripe_spacing}]
set stripe_gap [expr {$stripe_pair + 0.2}]
set stripe_share [expr {$stripe_pitch / ($stripe_pitch - $stripe_gap)}]
set edge_start [expr {$core_margin + 1.0}]
set edge_middle [expr {$core_margin + $core_width / 2.0}]
set start $edge_start
foreach {group names} $pin_groups {
  set count [llength $names]
  set end [expr {$start + $count * $pin_pitch * $stripe_share + $stripe_gap}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start $end] -pin_names $names
  puts [format "pins: %-16s %3d pins from %.2f to %.2f um" $group $count $start $end]
  set start $end
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start [expr {$start + 1.2}]] -pin_names clk
puts [format "pins: %-16s %3d pin  at %.2f um, the edge's middle at %.2f um" clock 1 $start $edge_middle]

# Keep pins clear of the power stripes, which end at the core edge above them
set exclusions {}
for {set x [expr {$core_margin + $stripe_offset}]} {$x < $core_margin + $core_width} {set x [expr {$x + $stripe_pitch}]} {
  lappend exclusions -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.1}] [expr {$x + $stripe_pair + 0.1}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclusions

# Save the stage
check_supplies
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
