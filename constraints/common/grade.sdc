# Clock period of the speed grade, in ps
# The build and sign-off give the grade's period in ns as AKITA_PERIOD_NS.
# Without it the period is that of the 800 MHz grade.
if {[info exists ::env(AKITA_PERIOD_NS)]} {
  set period [expr {round($::env(AKITA_PERIOD_NS) * 1000.0)}]
} else {
  set period 1250
}
