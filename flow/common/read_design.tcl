# Kit and design reading

# Read the kit's technology, cells and slow Liberty
proc read_kit {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Read a saved stage with its constraints and wire values
proc read_stage {database sdc} {
  read_kit
  read_db $database
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  layout_dont_use
}

# Read an SDC and stop at a query that matches nothing
# A plain read only warns of such a query, and the constraint behind it is
# then silently lost.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  rename ::set_output_delay ::plain_set_output_delay
  proc ::set_output_delay {args} { credited_output_delay {*}$args }
  set failed [catch {read_sdc $sdc} message]
  rename ::set_output_delay {}
  rename ::plain_set_output_delay ::set_output_delay
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# Stop at a gap in the constraints
# An unconstrained endpoint, a port without a delay, a register without a
# clock, a combinational loop or a clock that two clocks reach all fail.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [utl::redirectStringEnd]]
  if {$found ne ""} {
    error "constraints: $found"
  }
  puts "constraints: check_setup is clean"
}

# Stop at a cell whose supply pins are not connected
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  puts "supplies: every supply pin is connected"
}

# Bar the cells that repair must not add
# The smallest drives and the flops without a scan twin stay out, as in
# synthesis. Scan flops and clock gates are placed by the flow alone.
proc layout_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}
}

# Common-path credit of the port budgets
# A port budget counts from the clock's arrival at one reference register.
# The flow's timer takes that arrival late where data leaves for an output
# and early where the output captures it, and the reverse at hold, with no
# credit for the clock path that both share. Sign-off's timer takes one
# arrival for both ends, so an output's budget would read short in the flow
# by the gap between the late and the early arrival at that register. Each
# output delay with a reference pin gets that gap back at setup, from the
# slow corner where both are loaded. At hold it gets the gap of a session's
# one corner; with both loaded the timer gives the arrivals of the slow one
# alone, and hold is then repaired without the credit.
proc credited_output_delay {args} {
  set reference [lsearch -exact $args -reference_pin]
  if {$reference < 0} {
    return [::plain_set_output_delay {*}$args]
  }
  set pin [lindex $args [expr {$reference + 1}]]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  # The delay is the first word that is a number and no option's value
  set position -1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-clock -reference_pin}} {
      incr i
    } elseif {[string is double -strict $word]} {
      set position $i
      break
    }
  }
  if {$position < 0} {
    error "set_output_delay $args: no delay found"
  }
  set delay [lindex $args $position]
  foreach side $sides {
    set gap [reference_clock_gap $pin $side]
    set credited [expr {$side eq "max" ? $delay - $gap : $delay + $gap}]
    set words [lsearch -all -inline -not -regexp [lreplace $args $position $position @delay] {^-(max|min)$}]
    ::plain_set_output_delay -$side {*}[lmap word $words {expr {$word eq "@delay" ? $credited : $word}}]
  }
}

# The gap between the late and the early clock arrival at a pin, in ps, at
# the slow corner for max and the fast one for min
proc reference_clock_gap {pin side} {
  if {[catch {$pin vertices}]} {
    set pin [get_pins $pin]
  }
  set key [get_full_name $pin],$side
  if {[info exists ::reference_gaps($key)]} {
    return $::reference_gaps($key)
  }
  if {$side eq "min" && [info exists ::session_corners] && [llength $::session_corners] > 1} {
    puts "reference clock: no hold credit at [get_full_name $pin] with several corners loaded"
    set ::reference_gaps($key) 0.0
    return 0.0
  }
  worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach analysis {min max} {
    set paths [$vertex path_iterator rise $analysis]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
        continue
      }
      dict lappend arrivals $corner,$analysis [$path arrival]
    }
    $paths finish
  }
  set corners [lsort -unique [lmap entry [dict keys $arrivals] {lindex [split $entry ,] 0}]]
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
  } else {
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
  }
  if {![dict exists $arrivals $corner,max] || ![dict exists $arrivals $corner,min]} {
    error "reference clock: no propagated clock arrival at [get_full_name $pin] at corner $corner"
  }
  set late [tcl::mathfunc::max {*}[dict get $arrivals $corner,max]]
  set early [tcl::mathfunc::min {*}[dict get $arrivals $corner,min]]
  set gap [sta::time_sta_ui [expr {$late - $early}]]
  set ::reference_gaps($key) $gap
  puts [format "reference clock: %s at corner %s, %s gap %.1f ps credited to its output delays" \
    [get_full_name $pin] $corner $side $gap]
  return $gap
}
