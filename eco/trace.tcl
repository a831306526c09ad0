# The nets of one timed path with their load, clock paths included, on
# sign-off's SPEF of one corner, for tracing a slack change to its wires
source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/crx_$::env(MODE).sdc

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
