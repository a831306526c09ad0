# Each clock gate against its registers: count, spread and distance to their centroid
# usage: ODB=crx.odb RUN=name openroad -no_init -exit scripts/clock_gates.tcl

foreach name {ODB RUN} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file isfile $::env(ODB)]} {
  error "missing file $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# registers below a gate, through the buffers of its tree
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set rows {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    error "clock gate [$inst getName] drives no register"
  }
  set xs [lmap sink $sinks { lindex [centre $sink] 0 }]
  set ys [lmap sink $sinks { lindex [centre $sink] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre $inst] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend rows [list [string map {\\ {}} [$inst getName]] [llength $sinks] $width $height $distance]
}
if {![llength $rows]} {
  error "no clock gate in $::env(ODB)"
}

puts "Clock gates against their registers, run $::env(RUN)."
puts ""
puts "==============================================================  =========  ============  ================"
puts "gate                                                            registers  spread (um)   to centroid (um)"
puts "==============================================================  =========  ============  ================"
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row name count width height distance
  puts [format "%-62s  %9d  %5.0f x %-4.0f  %16.1f" $name $count $width $height $distance]
}
puts "==============================================================  =========  ============  ================"
set distances [lmap row $rows { lindex $row 4 }]
set counts [lmap row $rows { lindex $row 1 }]
puts [format "gates %d, registers %d, distance to centroid mean %.1f um, largest %.1f um" [llength $rows] \
  [tcl::mathop::+ {*}$counts] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
