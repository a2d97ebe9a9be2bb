# Place-and-route hooks of the ECO

# Detailed route; returns the pins that it found no way into, as
# INSTANCE/PIN, where it stopped for them, else nothing
# The router names each such pin in its messages, which are read here; its
# other errors pass on.
proc route_or_blocked_pins {args} {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {!$failed} {
    return {}
  }
  set pins {}
  foreach {all pin} [regexp -all -inline {No access point for (\S+?)\.?\s} "$log\n$message\n"] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error $message
  }
  return [lsort -unique $pins]
}
