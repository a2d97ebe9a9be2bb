# Extraction of a final layout for timing, as sign-off extracts it
# The place-and-route tool's own extraction models long wires otherwise
# (runs 020 and 028): its timing of the same layout differed from sign-off's
# by 7 ps on a tile path and by over 20 ps on paths into the far tiles. This
# session reads the final DEF into OpenROAD, gives the vias the kit's cut
# resistances and extracts with the kit's rules, as sign-off does.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's cut resistances, from the platform's wire values in kohm. The
# platform gives none for V9, which takes V8's.
set cuts {}
set values [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $values] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    dict set cuts $layer [expr {$kohms * 1000.0}]
  }
}
close $values
if {![dict exists $cuts V8]} {
  error "extraction: the platform gives no resistance for V8"
}
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extraction: wrote $::env(SPEF)"
