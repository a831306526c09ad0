# Cell area by region and unit of a crx database, and the room of each region on other outlines
source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lookup {dictionary args} {
  set keys [lrange $args 0 end-1]
  return [expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : [lindex $args end]}]
}
proc um2 {value} {
  return [expr {double($value) / $::dbu / $::dbu}]
}

# regions
source [file dirname [info script]]/regions.tcl
set regions [crx_regions $block $macro_halo]
set core [$block getCoreArea]

# units
source [file dirname [info script]]/../flow/compact/units.tcl

# tallies
set cells {}
set area [dict create]
set units [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set class [crx_cell_class $inst]
  if {$class in {macro fill}} continue
  set box [$inst getBBox]
  set region [crx_region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [um2 [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
  dict set area $region $class [expr {[lookup $area $region $class 0.0] + $cell_area}]
  dict incr counts $region
  if {$class eq "logic"} {
    set unit [crx_unit_of $inst]
    lappend cells [list $unit {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
    dict set units $unit $region [expr {[lookup $units $unit $region 0.0] + $cell_area}]
  }
}

# report
set core_width [expr {[$core dx]}]
set core_height [expr {[$core dy]}]
set room [crx_region_rooms $regions $core_width $core_height]
puts "database $::env(ODB)"
puts [format "core %.2f x %.2f um, north row ends at %.2f um, south row at %.2f um" \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double([dict get $regions north_end]) / $dbu}] [expr {double([dict get $regions south_end]) / $dbu}]]
puts ""
puts [format "%-8s %10s %10s %10s %10s %10s %8s %7s" region room_um2 logic_um2 clock_um2 spare_um2 antenna_um2 cells density]
set totals [dict create]
foreach region {band east strip} {
  set sum 0.0
  foreach class {logic clock spare antenna} {
    set value [lookup $area $region $class 0.0]
    set sum [expr {$sum + $value}]
    dict set totals $class [expr {[lookup $totals $class 0.0] + $value}]
  }
  dict set totals all [expr {[lookup $totals all 0.0] + $sum}]
  puts [format "%-8s %10.0f %10.0f %10.0f %10.0f %10.0f %8d %6.1f%%" $region [dict get $room $region] \
    {*}[lmap class {logic clock spare antenna} { lookup $area $region $class 0.0 }] \
    [lookup $counts $region 0] [expr {100 * $sum / [dict get $room $region]}]]
}
if {[dict exists $area macro]} {
  puts [format "%-8s %10s %10.0f  cells inside an SRAM's halo" halo - [tcl::mathop::+ {*}[dict values [dict get $area macro]]]]
}
set room_total [tcl::mathop::+ {*}[dict values $room]]
puts [format "%-8s %10.0f %10.0f %10.0f %10.0f %10.0f %8s %6.1f%%" all $room_total \
  {*}[lmap class {logic clock spare antenna} { lookup $totals $class 0.0 }] "" \
  [expr {100 * [dict get $totals all] / $room_total}]]

puts ""
puts "logic area by unit (um2): registers by name, other cells by the unit of every load they reach"
puts [format "%-16s %10s %10s %10s %7s" unit band east strip east%]
foreach unit [lsort [dict keys $units]] {
  set values [lmap region {band east strip} { lookup $units $unit $region 0.0 }]
  set sum [tcl::mathop::+ {*}$values]
  puts [format "%-16s %10.0f %10.0f %10.0f %6.1f%%" $unit {*}$values [expr {100 * ([lindex $values 1] + [lindex $values 2]) / $sum}]]
}

# Other outlines
# OUTLINES lists die widths and heights. Each keeps the pin margins and SRAM
# rows of this database, and its density per region is this database's cell
# area over the new room.
if {[info exists ::env(OUTLINES)] && $::env(OUTLINES) ne ""} {
  set die [$block getDieArea]
  set margin_x [expr {[$core xMin] - [$die xMin] + [$die xMax] - [$core xMax]}]
  set margin_y [expr {[$core yMin] - [$die yMin] + [$die yMax] - [$core yMax]}]
  puts ""
  puts "this database's cells on other outlines (same pin margins and SRAM rows)"
  puts [format "%-20s %9s %9s %9s %9s %9s %9s %9s" die_um core_um2 band_room east_room strip_room band east strip]
  foreach {die_width die_height} $::env(OUTLINES) {
    set width [expr {round($die_width * $dbu) - $margin_x}]
    set height [expr {round($die_height * $dbu) - $margin_y}]
    set other [crx_region_rooms $regions $width $height]
    set densities {}
    foreach region {band east strip} {
      set sum [tcl::mathop::+ {*}[lmap class {logic clock spare antenna} { lookup $area $region $class 0.0 }]]
      lappend densities [format %.1f%% [expr {100 * $sum / [dict get $other $region]}]]
    }
    puts [format "%-20s %9.0f %9.0f %9.0f %9.0f %9s %9s %9s" "$die_width x $die_height" [um2 [expr {double($width) * $height}]] \
      [dict get $other band] [dict get $other east] [dict get $other strip] {*}$densities]
  }
}

# CELLS names a file for the logic cells' boxes by unit, with the die and SRAMs
if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
  set file [open $::env(CELLS) w]
  set die [$block getDieArea]
  puts $file [format "die %.2f %.2f %.2f %.2f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "macro %.2f %.2f %.2f %.2f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
  }
  foreach cell $cells {
    puts $file [format "%s %.2f %.2f %.2f %.2f" {*}$cell]
  }
  close $file
}
