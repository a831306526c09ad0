# Worst register-to-register setup slack into the carrier integrator at the slow corner
source [file dirname [info script]]/slow_corner.tcl

set integrator_data [get_pins -quiet {u_carrier.integ[*]_reg/D}]
if {[llength $integrator_data] != 28} {
  error "expected 28 carrier integrator registers, found [llength $integrator_data]"
}
set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $integrator_data -sort_by_slack]
if {![llength $paths]} {
  error "no register-to-register path ends at the carrier integrator"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set startpoint [get_full_name [get_property $worst startpoint]]
set endpoint [get_full_name [get_property $worst endpoint]]

# Reporting frees the path objects above, so it comes last.
report_checks -path_delay max -from [all_registers -clock_pins] -to $integrator_data -group_path_count 1 \
  -fields {fanout capacitance slew} -digits 3
puts "worst path $startpoint -> $endpoint"
puts [format "loop_filter_slack_ns %.3f" $slack]
