# Placement of the compact layout
source [file dirname [info script]]/../load.tcl
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)

# port buffers
buffer_ports

# global placement
set block [ord::get_db_block]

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

# loop regions
# The global placer counts every fixed cell of the die inside each placement
# region, so regions clear of the SRAMs still come out overfull. The speed
# grade therefore moves each loop's registers and clock gates into its region
# instead, keeping their arrangement from the first pass, and holds them there
# while a second pass pulls the logic between them.
if {[llength $loop_regions]} {
  source [file dirname [info script]]/units.tcl
  set dbu [$block getDbUnitsPerMicron]
  set patterns {}
  foreach {name box include exclude} $loop_regions {
    lappend patterns $name $include $exclude
  }
  set anchors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([string match sg13g2_sdf* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]])} continue
    set group [crx_group_of $inst $patterns]
    if {$group ne "none"} {
      dict lappend anchors $group $inst
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
  set row_height [[lindex $rows 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set core_south [[lindex $rows 0] getBBox]
  set core_south [$core_south yMin]
  set site [[[lindex $rows 0] getSite] getWidth]
  set fixed {}
  foreach {name box include exclude} $loop_regions {
    lassign [lmap value $box { expr {round($value * $dbu)} }] region_west region_south region_east region_north
    set insts [dict get $anchors $name]
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [expr {max([tcl::mathfunc::max {*}$xs], $west + 1)}]
    set south [tcl::mathfunc::min {*}$ys]
    set north [expr {max([tcl::mathfunc::max {*}$ys], $south + 1)}]
    foreach inst $insts x $xs y $ys {
      set width [[$inst getMaster] getWidth]
      set new_x [expr {$region_west + double($x - $west) / ($east - $west) * ($region_east - $region_west - $width)}]
      set new_y [expr {$region_south + double($y - $south) / ($north - $south) * ($region_north - $region_south - $row_height)}]
      set row [lindex $rows [expr {int(round(($new_y - $core_south) / $row_height))}]]
      set new_x [expr {int(round($new_x / $site)) * $site}]
      $inst setLocation $new_x [[$row getBBox] yMin]
      $inst setOrient [$row getOrient]
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
    puts [format "region %s: %d registers and clock gates moved from %.0f..%.0f x %.0f..%.0f um" $name [llength $insts] \
      [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($south) / $dbu}] [expr {double($north) / $dbu}]]
  }
  global_placement -skip_initial_place -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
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

# rebuffer chains
# Repair can string dozens of single-fanout buffers on one side input and then
# fail on it. Where it did, the chains go and repair runs again without
# buffering.
if {$remove_rebuffer_chains} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
          lappend chained [$inst getName]
          break
        }
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer chains: [llength $chained] buffers"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap"
  }
}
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
