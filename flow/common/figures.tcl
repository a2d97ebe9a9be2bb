# Stage figures

# Print the cell count, cell area and threshold shares
# Taps, fillers and other cells without logic are left out.
proc report_cell_figures {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag] && [info exists flavour($tag)]} {
      incr flavour($tag)
    }
  }
  puts [format "cells: %d logic cells, %.1f um2" $cells $area]
  puts [format "cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]
  return [list $cells $area [expr {100.0 * $flavour(SL) / $cells}]]
}

# Count the violations in a report of the router's checker
# A missing report fails, so that a check that did not run never reads as
# clean.
proc count_violations {report_file} {
  if {![file exists $report_file]} {
    error "no violation report at $report_file"
  }
  set violations 0
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}
