# The spare cells that metal revision 1 joined, with their places and nets,
# as a table for the run record
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie* $name]} continue
  set pins {}
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set net_name [string map {\\ {}} [$net getName]]
    if {![string match spare_* $net_name] && [[$iterm getMTerm] getName] ne "CLK"} {
      set used 1
    }
    lappend pins "[[$iterm getMTerm] getName]=$net_name"
  }
  if {!$used} continue
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] [format "%.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]] [join $pins " "]]
}
puts "spares joined: [llength $rows]"
foreach row [lsort -index 0 $rows] {
  puts [join $row " | "]
}
