# Pin and supply strap tables of a crx database, as reStructuredText
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
source [file dirname [info script]]/rst_table.tcl

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# signal pins by edge
set edges {north {} south {} east {} west {}}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, expected one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "[$bterm getName] is not on the die boundary"
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  dict lappend edges $edge [list $position [$bterm getName] $direction $layer]
  dict set layers $edge $layer [format "%s x %s" [microns [expr {[$box xMax] - [$box xMin]}]] \
    [microns [expr {[$box yMax] - [$box yMin]}]]]
}

# Neighbouring bits of one bus are merged into one row. Their pitch follows
# the routing tracks, so it is not quite even.
proc merge_runs {pins} {
  set runs {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin position name direction layer
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lassign [list $name {}] bus bit
    }
    if {[llength $runs] && $bit ne {}} {
      lassign [lindex $runs end] run_bus first_bit last_bit step run_direction run_layer first_position
      set next [expr {$last_bit ne {} && abs($bit - $last_bit) == 1 && ($step == 0 || $bit - $last_bit == $step)}]
      if {$next && $run_bus eq $bus && $run_direction eq $direction && $run_layer eq $layer} {
        lset runs end [list $bus $first_bit $bit [expr {$bit - $last_bit}] $direction $layer $first_position $position]
        continue
      }
    }
    lappend runs [list $bus $bit $bit 0 $direction $layer $position $position]
  }
  return $runs
}

set axes {north x south x east y west y}
set text [rst_header scripts/pin_table.tcl]
set core [$block getCoreArea]
lappend text "The die is [microns [$die dx]] x [microns [$die dy]] um with its origin at (0, 0), and the core\
  [microns [$core dx]] x [microns [$core dy]] um at ([microns [$core xMin]], [microns [$core yMin]]) um." ""
foreach edge {north south east west} {
  set pins [dict get $edges $edge]
  set axis [dict get $axes $edge]
  set rows [list [list pins direction layer "first $axis (um)" "last $axis (um)"]]
  foreach run [merge_runs $pins] {
    lassign $run bus first_bit last_bit step direction layer first_position last_position
    if {$first_bit eq {}} {
      set label $bus
    } elseif {$first_bit == $last_bit} {
      set label "$bus\[$first_bit\]"
    } else {
      set label "$bus\[$first_bit:$last_bit\]"
    }
    set last ""
    if {$last_position != $first_position} {
      set last [microns $last_position]
    }
    lappend rows [list "``$label``" $direction $layer [microns $first_position] $last]
  }
  set title "[string totitle $edge] edge, [llength $pins] pins"
  lappend text $title [string repeat ~ [string length $title]] ""
  dict for {layer size} [dict get $layers $edge] {
    lappend text "Pins are $size um on $layer at the die boundary. Positions are pin centres."
  }
  lappend text "" [rst_table $rows] ""
}
set file [open $::env(OUT_DIR)/pins.rst w]
puts -nonewline $file [join $text \n]
close $file

# supply straps
# Only shapes that span the die from edge to edge are straps. The pin also
# holds short pieces at the strap ends, which lie inside them.
set rows [list [list net use layer straps "width (um)" "first x (um)" "last x (um)" "pitch (um)"]]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  set centres {}
  set widths {}
  set strap_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend widths [expr {[$box xMax] - [$box xMin]}]
      lappend strap_layers [[$box getTechLayer] getName]
    }
  }
  set centres [lsort -integer -unique $centres]
  set widths [lsort -unique $widths]
  set strap_layers [lsort -unique $strap_layers]
  if {[llength $centres] < 2 || [llength $widths] != 1 || [llength $strap_layers] != 1} {
    error "$name has [llength $centres] straps, widths [lmap width $widths { microns $width }] on $strap_layers"
  }
  set pitches [lsort -unique [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] { expr {$right - $left} }]]
  if {[llength $pitches] != 1} {
    error "$name straps have uneven pitches [lmap pitch $pitches { microns $pitch }]"
  }
  lappend rows [list "``$name``" [string tolower [$bterm getSigType]] $strap_layers [llength $centres] \
    [microns $widths] [microns [lindex $centres 0]] [microns [lindex $centres end]] [microns $pitches]]
}
set text [rst_header scripts/pin_table.tcl]
lappend text [rst_table $rows] ""
lappend text "Every strap runs the full height of the die, from y = [microns [$die yMin]] to [microns [$die yMax]] um." ""
set file [open $::env(OUT_DIR)/supply_pins.rst w]
puts -nonewline $file [join $text \n]
close $file
