# Writes the clock trunk of a crx database as segments, driver to load, in um
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|centre|h[0-9]|tap|feed|free)} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] from_x from_y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set from_x [$box xMin]
    set from_y [$box yMin]
  }
  lassign [$inst getLocation] to_x to_y
  set kind [expr {[regexp {^clock_(tap|feed|free)} [$inst getName]] ? "tap" : "trunk"}]
  puts $file [format "%s %.2f %.2f %.2f %.2f" $kind [expr {$from_x / $dbu}] [expr {$from_y / $dbu}] \
    [expr {$to_x / $dbu}] [expr {$to_y / $dbu}]]
}
close $file
