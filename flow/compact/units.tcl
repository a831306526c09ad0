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

# Group of each cell for a placement region. Registers and clock gates go by
# name (a list of group, include patterns and exclude patterns), any other cell
# to a group when every load it reaches belongs to it.
set ::group_cache [dict create]

proc crx_group_of {inst groups {depth 0}} {
  set name [$inst getName]
  if {[dict exists $::group_cache $name]} {
    return [dict get $::group_cache $name]
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return none
  }
  if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
    set group none
    foreach {candidate include exclude} $groups {
      if {[llength [lmap pattern $include { expr {[string match $pattern $name] ? 1 : [continue]} }]]
          && ![llength [lmap pattern $exclude { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        set group $candidate
        break
      }
    }
    dict set ::group_cache $name $group
    return $group
  }
  if {$depth > 40} {
    return none
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      lappend found none
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lappend found [crx_group_of [$load getInst] $groups [expr {$depth + 1}]]
    }
  }
  set found [lsort -unique $found]
  set group [expr {[llength $found] == 1 ? [lindex $found 0] : "none"}]
  dict set ::group_cache $name $group
  return $group
}
