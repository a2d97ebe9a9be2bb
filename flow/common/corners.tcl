# Slow and fast corners

# Read the kit's technology and cells with the slow and the fast Liberty
# Setup is repaired at the slow corner and hold at both.
proc read_kit_corners {} {
  set ::session_corners {slow fast}
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Read the kit's technology and cells with the Liberty of one corner
proc read_kit_corner {libs} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Set the wire values of the kit, with clock wires on M5
# The platform prices clock wires at about 51 ohm/um, while the tree's trunks
# run on M5 at 19.
proc set_tile_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the constraints again behind the built tree
# The port budgets then count from the mean clock arrival at the registers.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
