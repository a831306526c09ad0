# Paths of the 150 MHz grade at placement: failing endpoints by unit and register, and the carrier's hops
# SPEF names a routed database's extraction, whose clocks are propagated.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/../flow/load.tcl
if {$spef ne ""} {
  read_spef $spef
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc crx_distance {from to} {
  set from_box [[sta::sta_to_db_inst [get_cells -of_objects $from]] getBBox]
  set to_box [[sta::sta_to_db_inst [get_cells -of_objects $to]] getBBox]
  expr {(abs((([$from_box xMin] + [$from_box xMax]) / 2) - (([$to_box xMin] + [$to_box xMax]) / 2)) + abs((([$from_box yMin] + [$from_box yMax]) / 2) - (([$to_box yMin] + [$to_box yMax]) / 2))) / double($::dbu)}
}

proc crx_worst {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack]
  if {![llength $paths]} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set length [expr {[get_property $start is_port] || [get_property $end is_port] ? "-" : [format %.0f [crx_distance $start $end]]}]
  puts [format "%-28s %8.3f ns %7s um  %s -> %s" $label [get_property $path slack] $length [get_full_name $start] [get_full_name $end]]
}

proc crx_clocks {pattern} {
  get_pins -quiet [lmap cell [get_cells $pattern] { string cat [get_full_name $cell]/CLK }]
}

proc crx_data {pattern} {
  get_pins -quiet [lmap cell [get_cells $pattern] { string cat [get_full_name $cell]/D }]
}

# failing endpoints by unit and register
puts "failing endpoints by register (worst slack, count)"
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  regsub {(\[[0-9]+\])?_reg/[A-Z_]+$} $end {} register
  regsub {\[[0-9]+\]$} $register {} register
  set slack [get_property $path slack]
  if {[dict exists $failing $register]} {
    lassign [dict get $failing $register] worst count
    dict set failing $register [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set failing $register [list $slack 1]
  }
}
foreach {register values} [lsort -stride 2 -index {1 0} -real [dict get $failing]] {
  puts [format "  %-60s %8.3f ns %5d" $register {*}$values]
}
puts [format "  %d registers or ports, %d endpoints" [dict size $failing] \
  [tcl::mathop::+ 0 {*}[lmap {register values} $failing { lindex $values 1 }]]]
puts ""

# carrier hops
set stage_7 {u_carrier.error_7* u_carrier.prop_7* u_carrier.integral_7* u_carrier.rising_7* u_carrier.falling_7*}
for {set lane 0} {$lane < 4} {incr lane} {
  set products {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend products "u_carrier.product\[[expr {9 * $lane + $bit}]\]_reg"
  }
  crx_worst "stage 6 to 7, lane $lane" [crx_clocks $products] [crx_data $stage_7]
}
crx_worst "stage 7 to 8 (loop filter)" [all_registers -clock_pins] [crx_data {u_carrier.integ[*]_reg}]
crx_worst "stage 8 to 9" [crx_clocks {u_carrier.integ*_reg u_carrier.prop_8*_reg}] \
  [crx_data {u_carrier.act_cmd*_reg u_carrier.at_high_reg u_carrier.at_low_reg}]
crx_worst "flags to stage 8" [crx_clocks {u_carrier.at_high_reg u_carrier.at_low_reg}] [all_registers -data_pins]
crx_worst "act_cmd out" [all_registers -clock_pins] [get_ports {act_cmd[*]}]
crx_worst "timing loop" [all_registers -clock_pins] [crx_data u_timing.*]
crx_worst "interpolators" [all_registers -clock_pins] [crx_data u_interp_bank.*]
crx_worst "marker" [all_registers -clock_pins] [crx_data u_marker.*]
foreach sram [get_cells -quiet -hierarchical *u_macro] {
  set name [get_full_name $sram]
  crx_worst "read $name" [get_pins $name/A_DOUT*] [all_registers -data_pins]
}
