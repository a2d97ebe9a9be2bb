# Top power grid and bump feed points

# Connect cells and tiles to the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bump centres lie on a 50 um grid offset by 25 um, VDD where the column and row
# indices add up to an even number. Each bump lands on the straps of its rail under its pad.
set bump_pitch 50.0
set bump_offset 25.0
set pad_size 16.0

# Mesh on M8 and M9
# These layers carry only the supply, so each is a mesh of straps of the
# widest that the rules allow (2 um), a VDD and a VSS strap in every 6 um,
# and every pad covers at least two straps of its rail. A single pair of
# 1.6 um straps under each bump column and row ran 50 um between bumps at
# 0.25 ohm/um.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 1.0

# Build the core grid
# M1 and M2 rails exist only over the top's rows, and M5 stripes stop at the tiles.
# M6 pairs leave the tracks between them to the nets to the tiles.
# A tile's M5 stripes are fed only where the pairs land: at an offset of 2 um
# the nearest landing lay 14 to 17 um from the cells at the pin edge, which
# took most of the tile's drop, and at a pitch of 20 um the lowest pair over
# T7 fell below its stripes' ends (3.69% at T7, run 017). At a quarter of the
# slot height from an eighth (run 019) every tile had four landings, and its
# middle row lay midway between two of them. The sign-off solver puts a
# tile's whole current on its stripes along that row, so 15.8 of the 19.8 mV
# that it read at T7 lay in the tile's own stripes: with M5 taken as ideal,
# the same solution read 4.0 mV. The pairs now stand five to a slot, one of
# them centred on every tile's middle row, and the outer landings lie about
# 3.4 um inside the stripes' ends. The fifth pair takes about 11 of a slot's
# 1,282 M6 tracks.
# The top's cells drew their worst drop by the clock root beside T0 (18.0 mV
# in run 019), of which about 8.8 mV lay in the M5 stripes at a 5.4 um
# pitch and 4.5 mV in the rails between them: the stripes stand at half
# that pitch.
# M9 runs to the die's edges, so that the pads of the bumps next to them lie over it.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $stripe_width -spacing $stripe_spacing -pitch $stripe_pitch -offset $stripe_offset
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {[um $slot_height] / 5.0}]
set tile_middle [expr {[um $margin_y] + [um $tile_height] / 2.0}]
set m6_offset [expr {fmod($tile_middle - ($m6_width + $m6_spacing) / 2.0, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
foreach tile_inst [$block getInsts] {
  if {[$tile_inst getMaster] ne $tile_master} {
    continue
  }
  set box [$tile_inst getBBox]
  set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set pair_middle [expr {$m6_offset + ($m6_width + $m6_spacing) / 2.0}]
  set off [expr {fmod($middle - $pair_middle + 1000.0 * $m6_pitch, $m6_pitch)}]
  set off [expr {min($off, $m6_pitch - $off)}]
  puts [format "power: %s middle row at %.3f um, %.3f um from the middle of an M6 pair" [$tile_inst getName] $middle $off]
}
puts [format "power: M6 pairs every %.3f um from %.3f um" $m6_pitch $m6_offset]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -extend_to_boundary -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias as the kit's rules need, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop the M6 straps onto the tiles' M5 stripes
set halo_x [um $margin_x]
set halo_y [um [expr {min($margin_y, $slot_height - $tile_height - $margin_y)}]]
define_pdn_grid -macro -cells [$tile_master getName] -name tile -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Remove the edge pins that the extended M9 straps bring, because supply enters only at the bumps
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    odb::dbBTerm_destroy $term
  }
}

# Write the feed points of every bump over the L
# Points run every 2 um along the bump's own M9 strap, where it lies under the pad.
# A bump at the notch's edge whose strap ends short of its pad feeds nothing.
set m9_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set feed_points [dict create VDD {} VSS {}]
set bump_count 0
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_right} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < $die_top} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    if {$x >= [um [lindex $notch 0]] && $y >= [um [lindex $notch 1]]} {
      continue
    }
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set points 0
    foreach strap [dict get $m9_straps $net] {
      lassign $strap left bottom right top
      if {$right < $x - $pad_size / 2 || $left > $x + $pad_size / 2} {
        continue
      }
      set strap_x [expr {($left + $right) / 2}]
      set low [expr {max($bottom, $y - $pad_size / 2)}]
      set high [expr {min($top, $y + $pad_size / 2)}]
      for {set point_y $low} {$point_y <= $high} {set point_y [expr {$point_y + 2.0}]} {
        dict lappend feed_points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr points
      }
    }
    if {$points == 0} {
      puts "power: no $net strap under the bump at ($x, $y) by the notch, bump left out"
      continue
    }
    incr bump_count
  }
}
set sources [open $build_dir/bump_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $feed_points $net] {, }]\]"
}
close $sources
puts "power: $bump_count bumps over the L, [llength [dict get $feed_points VDD]] VDD and [llength [dict get $feed_points VSS]] VSS feed points in $build_dir/bump_sources.toml"
