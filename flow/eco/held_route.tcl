# Route an ECO's nets among the held wires of every other net
#
# A scratch session from the DEF of the patched layout, in which the nets
# whose pins changed have no wires. Every other net that has wires becomes a
# special net whose shapes are special wires, so that the router takes them
# as fixed metal and routes only the nets without wires. Nets under a
# non-default rule stay with the router as they are, so that the new wires
# keep the rule's spacing from them; the splice takes their wiring back
# whether or not the router moved it. A held net is
# released, its wires taken off and routed again, only where the router
# needs its room: where a pin of the nets to route has no way in, or where
# the route leaves a violation against held metal. The routed DEF goes to
# flow/eco/splice_routes.py, which puts the routed nets' wiring into the
# patched DEF and leaves every held net's wiring as it was.
#
# Inputs (environment): TECH_LEF, CELL_LEFS, EXTRA_LEFS, IN_DEF, OUT_DEF,
# RELEASED and ROUTED_NETS (files that get the released nets and every
# net routed) and DRC_REPORT; the layers are the top's (flow/top/settings.tcl).

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)
source $::env(ECO_HOOKS)
source flow/top/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Violations in a router's report, each as {x0 y0 x1 y1 layer nets}, the
# box in microns and the nets among its sources
proc violation_markers {report_file} {
  if {![file exists $report_file]} {
    error "no violation report at $report_file"
  }
  set markers {}
  set violations 0
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr violations
      set nets {}
    } elseif {[string match "srcs:*" $line]} {
      set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $x0 $y0 $x1 $y1 $layer $nets]
    }
  }
  close $report
  if {[llength $markers] != $violations} {
    error "$report_file: $violations violations but [llength $markers] boxes read"
  }
  return $markers
}

# Nets to route: signal and clock nets with two or more pins and no wire
proc net_terms {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [net_terms $net] > 1} {
    lappend to_route [$net getName]
  }
}
puts "held route: [llength $to_route] nets to route"
proc write_lists {released routed} {
  foreach {variable names} [list RELEASED $released ROUTED_NETS $routed] {
    set handle [open $::env($variable) w]
    foreach name [lsort $names] {
      puts $handle $name
    }
    close $handle
  }
}
if {![llength $to_route]} {
  # Nothing changed since the last route: the layout passes as it is.
  write_lists {} {}
  write_def $::env(OUT_DEF)
  puts "held route: no net without wires, nothing routed"
  return
}

# Hold every other wired net as special wires
# The shapes are kept in buckets of a grid, so that the nets near a place
# can be found for release.
set bucket_um 2.0
set bucket [expr {round($bucket_um * $dbu)}]
array set near {}
set held {}
set ::ndr_nets {}
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # A net under a non-default rule (the clock trunks' double spacing)
  # stays with the router, wires and rule, so that new wires keep its
  # spacing; held as special wires it would keep only the layer's own.
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ::ndr_nets [$net getName]
    continue
  }
  set name [$net getName]
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    for {set i [expr {[$shape xMin] / $bucket}]} {$i <= [$shape xMax] / $bucket} {incr i} {
      for {set j [expr {[$shape yMin] / $bucket}]} {$j <= [$shape yMax] / $bucket} {incr j} {
        lappend near($i,$j) $name
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held $name 1
}
puts "held route: [dict size $held] nets held with $shapes shapes"

# Release held nets, by name or by their shapes on some layers in a box
# given in database units
set released {}
proc release {names} {
  set count 0
  foreach name $names {
    if {![dict exists $::held $name]} {
      continue
    }
    set net [$::block findNet $name]
    $net destroySWires
    $net clearSpecial
    dict unset ::held $name
    lappend ::released $name
    incr count
  }
  return $count
}
proc box_layers {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}
}
proc release_near {x0 y0 x1 y1 layers} {
  set found {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      if {![info exists ::near($i,$j)]} {
        continue
      }
      foreach name $::near($i,$j) {
        if {![dict exists $::held $name] || [dict exists $found $name]} {
          continue
        }
        foreach swire [[$::block findNet $name] getSWires] {
          foreach box [$swire getWires] {
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
              continue
            }
            foreach layer [box_layers $box] {
              if {$layer in $layers} {
                dict set found $name 1
              }
            }
          }
        }
      }
    }
  }
  release [dict keys $found]
}

# Route, releasing held nets where the router needs their room
# Where held metal shuts in a pin of a net to route, the held nets over its
# cell are released; where the route leaves violations, the held nets at
# each violation are.
set margin [expr {round(0.1 * $dbu)}]
set access_layers {M1 V1 M2}
global_route
set access_rounds 0
set violation_rounds 0
while {1} {
  set blocked [route_or_blocked_pins -output_drc $::env(DRC_REPORT) -verbose 1]
  if {[llength $blocked]} {
    incr access_rounds
    if {$access_rounds > 8} {
      error "held route: [llength $blocked] pins still have no way in, such as [lrange $blocked 0 4]"
    }
    global_route -start_incremental
    set count 0
    foreach inst_name [lsort -unique [lmap pin $blocked {file dirname $pin}]] {
      set box [[$block findInst $inst_name] getBBox]
      incr count [release_near [$box xMin] [$box yMin] [$box xMax] [$box yMax] $access_layers]
    }
    global_route -end_incremental
    puts "held route: [llength $blocked] pins without a way in, $count held nets released"
    if {!$count} {
      error "held route: no held metal near the pins without a way in: [lrange $blocked 0 4]"
    }
    continue
  }
  set markers [violation_markers $::env(DRC_REPORT)]
  puts "held route: [llength $markers] violations after the route"
  if {![llength $markers]} {
    break
  }
  incr violation_rounds
  file copy -force $::env(DRC_REPORT) $::env(DRC_REPORT).$violation_rounds
  if {$violation_rounds > 3} {
    error "held route: [llength $markers] violations after $violation_rounds rounds, see $::env(DRC_REPORT)"
  }
  global_route -start_incremental
  set count 0
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer nets
    set taken [release $nets]
    if {!$taken} {
      set taken [release_near [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] [list $layer]]
    }
    incr count $taken
  }
  global_route -end_incremental
  puts "held route: $count held nets released at the violations"
  if {!$count} {
    error "held route: violations with no held metal at them, see $::env(DRC_REPORT)"
  }
}

puts "held route: [llength $::ndr_nets] nets under a non-default rule left to the router"
write_lists $released [concat $to_route $released $::ndr_nets]
puts "held route: [llength $to_route] nets routed, [llength $released] held nets released and routed again"
write_def $::env(OUT_DEF)
