# Placement of the compact layout
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)

# port buffers
buffer_ports

# global placement
set block [ord::get_db_block]

# loop regions
# The speed grade holds its loops by inclusive regions, each drawn clear of
# the SRAMs and their halos.
if {[llength $loop_regions]} {
  source [file dirname [info script]]/units.tcl
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach {name box include exclude} $loop_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    dict set groups $name [odb::dbGroup_create $region $name]
    lappend patterns $name $include $exclude
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    set group [crx_group_of $inst $patterns]
    if {$group ne "none"} {
      [dict get $groups $group] addInst $inst
      dict incr members $group
    }
  }
  dict for {name count} $members {
    puts "region $name: $count cells"
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set padded_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set padded_area [expr {$padded_area + double([$master getWidth] + 2 * $place_padding * $site_width) * [$master getHeight]}]
}
set place_density [expr {min(0.95, $padded_area / $row_area + $place_density_margin)}]
puts [format "placement density %.3f, padded cells %.1f%% of the rows" $place_density [expr {100 * $padded_area / $row_area}]]
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement

# scan chains
source [file dirname [info script]]/../scan_chains.tcl
source [file dirname [info script]]/../spares.tcl

# repair and legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# reports
set report $out_dir/timing.rpt
tee -file $report {report_tns}
tee -append -file $report {report_wns}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}

# worst register-to-register slack into each unit
set file [open $report a]
foreach unit {u_sample_in u_interp_bank u_timing u_carrier u_marker u_symbols u_snapshot u_trace u_tag_fifo u_apb u_regs} {
  set endpoints [get_pins -quiet "$unit.*_reg/D"]
  if {![llength $endpoints]} {
    puts $file [format "%-14s no registers" $unit]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $endpoints -sort_by_slack] 0]
  puts $file [format "%-14s %8.3f ns  %s -> %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 2 -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $out_dir/area.rpt {report_design_area}

# The loop-filter update, register to register into the carrier integrator
set integrator [get_cells {u_carrier.integ[*]_reg}]
set integrator_data [get_pins {u_carrier.integ[*]_reg/D}]
tee -file $out_dir/loop_filter.rpt [list report_checks -path_delay max -from [all_registers -clock_pins] \
  -to $integrator_data -group_path_count 3 -digits 3]
set loop_paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $integrator_data -sort_by_slack]
set loop_slack [get_property [lindex $loop_paths 0] slack]
set file [open $out_dir/loop_filter.rpt a]
puts $file [format "loop filter registers %d, worst register-to-register slack %.3f ns" [llength $integrator] $loop_slack]
close $file

write_db $out_dir/crx.odb
