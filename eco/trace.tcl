# The nets of one timed path with their load, clock paths included, on
# sign-off's SPEF of one corner, for tracing a slack change to its wires
source [file dirname [info script]]/../scripts/signoff_corner.tcl

# A register's output names the register itself as the start.
proc endpoint {name} {
  if {[regexp {^(.*)/(Q|CLK)$} $name -> cell]} {
    return [get_cells $cell]
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}
set path [lindex [find_timing_paths -from [endpoint $::env(FROM)] -to [endpoint $::env(TO)] \
  -path_delay $::env(DELAY)] 0]
if {$path eq ""} {
  error "no $::env(DELAY) path from $::env(FROM) to $::env(TO)"
}
puts [format "slack %.5f" [get_property $path slack]]
report_checks -from [endpoint $::env(FROM)] -to [endpoint $::env(TO)] -path_delay $::env(DELAY) \
  -format full_clock_expanded -fields {net cap} -digits 5

# clock arrivals at the reference pins of the port budgets
foreach pin [split [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : ""}] " "] {
  if {$pin eq ""} continue
  puts [format "arrival %s %.5f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
