# Feed points of the TopMetal1 straps, as signoff/crx.toml's [power] sources
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each strap is fed 3 um inside both of its ends, where the chip's rails
# along the north and south edges cross it.
set inset 3.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend points [list $x [expr {double([$box yMin]) / $dbu + $inset}] [expr {double([$box yMax]) / $dbu - $inset}]]
    }
  }
  if {![llength $points]} {
    error "no TopMetal1 strap on $net_name"
  }
  puts "sources.$net_name = \["
  foreach point [lsort -real -index 0 $points] {
    lassign $point x low high
    puts [format {  ["TopMetal1", %.2f, %.2f], ["TopMetal1", %.2f, %.2f],} $x $low $x $high]
  }
  puts "\]"
}
