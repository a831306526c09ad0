# Writes the wires of the nets that metal revision 1 routed again, and the
# spare cells it joined, as segments in um
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORT)]
set names {}
foreach line [split [read $report] \n] {
  if {[regexp {^nets routed again: ([^0-9].*)$} $line -> listed]} {
    set names $listed
  }
}
close $report
if {![llength $names]} {
  error "no list of nets routed again in $::env(REPORT)"
}

set file [open $::env(OUT) w]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $names {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name has no wires"
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set box [$shape getBox]
      set half [expr {min([$box dx], [$box dy]) / 2}]
      if {[$box dx] >= [$box dy]} {
        puts $file [format "eco %.2f %.2f %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {([$box yMin] + $half) / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {([$box yMin] + $half) / $dbu}]]
      } else {
        puts $file [format "eco %.2f %.2f %.2f %.2f" [expr {([$box xMin] + $half) / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {([$box xMin] + $half) / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}

# joined spares
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string map {\\ {}} [$net getName]] in $names} {
      set used 1
    }
  }
  if {!$used} continue
  set box [$inst getBBox]
  puts $file [format "spare %.2f %.2f %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
close $file
