# Unit of each cell of a flat crx netlist
# Registers carry their unit in their name. Any other cell belongs to a unit
# when every load it reaches, followed forward to registers, SRAMs and
# ports, belongs to that unit. Cells that feed several units are "shared".
set ::unit_cache [dict create]

proc crx_unit_of {inst {depth 0}} {
  set name [$inst getName]
  if {[dict exists $::unit_cache $name]} {
    return [dict get $::unit_cache $name]
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    dict set ::unit_cache $name $unit
    return $unit
  }
  if {[[$inst getMaster] isBlock]} {
    set unit [expr {[string match *snap* $name] ? "u_snapshot" : [string match *trace* $name] ? "u_trace" : "u_tag_fifo"}]
    dict set ::unit_cache $name $unit
    return $unit
  }
  if {$depth > 40} {
    return shared
  }
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend units port
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lappend units [crx_unit_of [$load getInst] [expr {$depth + 1}]]
    }
  }
  set units [lsort -unique $units]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  dict set ::unit_cache $name $unit
  return $unit
}
