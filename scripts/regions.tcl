# Regions of a crx floorplan around its SRAM rows, for the region budget and the floorplan check

# SRAM rows
# The snapshot pair is the north row and the trace and tag pair the south
# row. Distances stay in database units.
proc crx_regions {block halo_um} {
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_1P_256x48_c2_bm_bist { lappend north [$inst getBBox] }
      RM_IHPSG13_1P_256x64_c2_bm_bist { lappend south [$inst getBBox] }
    }
  }
  if {[llength $north] != 2 || [llength $south] != 2} {
    error "expected two SRAMs in each row, found [llength $north] and [llength $south]"
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [dict create dbu $dbu halo [expr {round($halo_um * $dbu)}] \
    core_west [$core xMin] core_south [$core yMin] core_north [$core yMax] \
    north_end [tcl::mathfunc::max {*}[lmap box $north { $box xMax }]] \
    north_bottom [tcl::mathfunc::min {*}[lmap box $north { $box yMin }]] \
    south_end [tcl::mathfunc::max {*}[lmap box $south { $box xMax }]] \
    south_top [tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]]
}

# The band lies between the rows, the strip east of the south row below its
# halo's top, and the east region is the rest east of the north row's halo.
proc crx_region_of {regions x y} {
  dict with regions {}
  if {$x < $north_end + $halo} {
    if {$y >= $south_top + $halo && $y < $north_bottom - $halo} {
      return band
    }
    return macro
  }
  if {$y < $south_top + $halo} {
    return [expr {$x >= $south_end + $halo ? "strip" : "macro"}]
  }
  return east
}

# Room of each region in um2, on a core of the given size in database units
# with the same SRAM rows
proc crx_region_rooms {regions core_width core_height} {
  dict with regions {}
  set north_height [expr {$core_north - $north_bottom}]
  set south_height [expr {$south_top - $core_south}]
  set north_length [expr {$north_end - $core_west}]
  set south_length [expr {$south_end - $core_west}]
  set band [expr {($north_length + $halo) * ($core_height - $north_height - $south_height - 2 * $halo)}]
  set strip [expr {($core_width - $south_length - $halo) * ($south_height + $halo)}]
  set east [expr {($core_width - $north_length - $halo) * ($core_height - $south_height - $halo)}]
  set scale [expr {double($dbu) * $dbu}]
  return [list band [expr {$band / $scale}] east [expr {$east / $scale}] strip [expr {$strip / $scale}]]
}

# cell classes
proc crx_cell_class {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {^sg13g2_(fill|decap)_} $master]} { return fill }
  if {[regexp {^sg13g2_antenna} $master]} { return antenna }
  if {[string match spare_* [$inst getName]]} { return spare }
  if {[regexp {^(clock_|clkbuf|clkload|skew_)} [$inst getName]]} { return clock }
  return logic
}
