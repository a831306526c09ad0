# Every net that metal revision 1 did not route again keeps the base's wires
# exactly, entry for entry
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DB)
set revision [odb::dbDatabase_create]
odb::read_db $revision $::env(ODB)
set base_block [[$base getChip] getBlock]
set block [[$revision getChip] getBlock]

# REPORT names metal revision 1's report and its antenna repair's; the nets
# that either routed again are left out of the comparison.
set routed {}
set removed {}
foreach path $::env(REPORT) {
  set report [open $path]
  set listed_here {}
  set found 0
  foreach line [split [read $report] \n] {
    # the count line holds a number, the list line names (none when empty)
    if {[regexp {^nets routed again: (.*)$} $line -> listed] && ![string is integer -strict $listed]} {
      set listed_here [lmap name $listed { string map {[ \\[ ] \\]} $name }]
      set found 1
    }
    if {[regexp {^net (\S+) has no load left, its wires are removed$} $line -> name]} {
      lappend removed $name
    }
  }
  close $report
  if {!$found} {
    error "no list of nets routed again in $path"
  }
  foreach name $listed_here {
    if {$name ni $routed} {
      lappend routed $name
    }
  }
}

proc encoding {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set kept 0
set changed {}
foreach net [$base_block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed || [$net getName] in $removed} continue
  set other [$block findNet [$net getName]]
  if {$other eq "NULL"} {
    lappend changed "[$net getName] (removed)"
  } elseif {[encoding [$net getWire]] ne [encoding [$other getWire]]} {
    lappend changed [$net getName]
  } else {
    incr kept
  }
}
set new [llength [lmap name $routed { expr {[$base_block findNet $name] eq "NULL" ? $name : [continue]} }]]
if {[llength $changed]} {
  puts "FAIL kept: [llength $changed] nets not listed as routed again changed their wires: [lrange $changed 0 9]"
  exit 1
}
puts "PASS kept: $kept nets keep r18's wires entry for entry, [llength $routed] routed again ([expr {[llength $routed] - $new}] of the base, $new new), [llength $removed] tie nets left without loads or wires, database $::env(ODB)"
