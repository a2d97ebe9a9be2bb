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
  set failed [catch {read_sdc $sdc} message]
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
