# Holds a placed crx database and the flow settings to the floorplan and scan targets
source [file dirname [info script]]/../flow/settings.tcl

# FLOORPLAN_LAYOUT names the outline that the database must have. The compact
# layout and the speed grade are held to the outline in their settings, never
# to a trial one that COMPACT_OUTLINE gives.
set layout [expr {[info exists ::env(FLOORPLAN_LAYOUT)] && $::env(FLOORPLAN_LAYOUT) ne "" ? $::env(FLOORPLAN_LAYOUT) : "base"}]
if {$layout ni {base compact crx_150}} {
  error "FLOORPLAN_LAYOUT is $layout, expected base, compact or crx_150"
}
if {$layout ne "base"} {
  unset -nocomplain ::env(COMPACT_OUTLINE)
  set ::env(DERIVATIVE) $layout
  source [file dirname [info script]]/../flow/compact/settings.tcl
  set loop_regions_boxes {}
  foreach {name box include exclude} $loop_regions {
    dict set loop_regions_boxes $name $box
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}
set failed 0

proc result {name ok detail} {
  global results failed
  lappend results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    set failed 1
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline: a 5:1 die of the frozen area, the core the die less the pin margin
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - 5.0) <= 0.002}] [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
if {$layout eq "base"} {
  result die_area [expr {$die_area >= 1416000 && $die_area <= 1417167}] [format "%.0f um2, frozen at 1,416,000 to 1,417,167" $die_area]
} else {
  # The outline is fixed in the settings and bounded by the locked limits.
  lassign $compact_outline outline_width outline_height
  result die_outline [expr {abs($die_width - $outline_width) < 0.001 && abs($die_height - $outline_height) < 0.001}] \
    [format "die %.2f x %.2f um, compact_outline %.2f x %.2f um" $die_width $die_height $outline_width $outline_height]
  set limits [file normalize [file dirname [info script]]/../signoff/[expr {$layout eq "compact" ? "crx_compact" : $layout}].limits.toml]
  set area_limit {}
  set area_floor 0
  if {![catch {open $limits} file]} {
    set text [read $file]
    regexp {figure = "die_area_um2"\s*\n(?:min = ([0-9.]+)\s*\n)?max = ([0-9.]+)} $text -> area_floor area_limit
    close $file
    if {$area_floor eq ""} {
      set area_floor 0
    }
  }
  if {$area_limit eq ""} {
    result die_area 0 "no die_area_um2 goal read from $limits"
  } else {
    result die_area [expr {$die_area >= $area_floor && $die_area <= $area_limit}] \
      [format "%.0f um2, from %.0f to %.0f (die_area_um2 goal)" $die_area $area_floor $area_limit]
  }
}
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
  if {$margin < 10.0 || $margin > 10.0 + 3.78} {
    set margin_ok 0
  }
}
result pin_margin $margin_ok [format "core %.2f x %.2f um, margins west %.2f, south %.2f, east %.2f, north %.2f um" \
  [um [$core dx]] [um [$core dy]] {*}$margins]
if {$layout eq "base"} {
  set frozen_area [expr {386001.0 + 328061.0}]
  result frozen_utilization [expr {abs($frozen_area / $core_area - 0.53) <= 0.005}] \
    [format "%.2f%% of the core from the area frozen with the RTL (714,062 um2)" [expr {100 * $frozen_area / $core_area}]]
}
set synth_area {}
if {[catch {open $::env(SYNTH_REPORT)} file]} {
  result start_utilization 0 "no synthesis report: $file"
} else {
  regexp {Chip area for module '\\crx': ([0-9.]+)} [read $file] -> synth_area
  close $file
  if {$synth_area eq ""} {
    result start_utilization 0 "no chip area in $::env(SYNTH_REPORT)"
  } else {
    set start [expr {$synth_area / $core_area}]
    if {$layout eq "base"} {
      result start_utilization [expr {abs($start - 0.53) <= 0.02}] [format "%.1f%% of the core, target 53%%" [expr {100 * $start}]]
    } else {
      result start_utilization [expr {abs($start - $compact_start_utilization) <= 0.02}] \
        [format "%.1f%% of the core (%.0f um2 synthesized), target %.1f%% within 2 points" \
        [expr {100 * $start}] $synth_area [expr {100 * $compact_start_utilization}]]
    }
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lappend results [format "     %-22s %.1f%% of the core" utilization_now [expr {100 * $placed_area / $core_area}]]

# SRAM rows
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}
set north [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set south [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
proc check_row {name insts orientation edge} {
  global core
  if {[llength $insts] != 2} {
    result $name 0 "[llength $insts] macros, expected 2"
    return
  }
  set problems {}
  set x [$core xMin]
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax] || $edge eq "south" && [$box yMin] != [$core yMin]} {
      lappend problems "[$inst getName] is not flush with the $edge edge"
    }
    if {[$box xMin] != $x} {
      lappend problems "[$inst getName] does not continue the row from the west end"
    }
    set x [$box xMax]
  }
  result $name [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "$orientation, flush $edge, from the west end"}]
}
check_row north_srams $north R0 north
check_row south_srams $south MX south

# keep-outs: a placement blockage and no row within the halo of each macro
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= max([$core yMin], [$box yMin] - $halo)
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= min([$core yMax], [$box yMax] + $halo)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$inst getName] has no blockage over its halo"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo
        && [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
result keep_outs [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[format %.0f $macro_halo] um around every SRAM"}]

# regions
# The compact layout's room is budgeted by region. Its latency-free logic is
# placed in the band by design, and the interpolators and sample registers
# stay east of the north row under the sample pins.
if {$layout ne "base"} {
  source [file dirname [info script]]/regions.tcl
  source [file dirname [info script]]/../flow/compact/units.tcl
  set regions [crx_regions $block $macro_halo]
  set rooms [crx_region_rooms $regions [$core dx] [$core dy]]
  set region_area {band 0.0 east 0.0 strip 0.0 macro 0.0}
  set unit_area {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set class [crx_cell_class $inst]
    if {$class in {macro fill}} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set region [crx_region_of $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    dict set region_area $region [expr {[dict get $region_area $region] + $cell_area}]
    if {$class eq "logic"} {
      set unit [crx_unit_of $inst]
      set sum [expr {[dict exists $unit_area $unit $region] ? [dict get $unit_area $unit $region] : 0.0}]
      dict set unit_area $unit $region [expr {$sum + $cell_area}]
    }
  }
  set unplaced_note [expr {$unplaced ? "$unplaced standard cells not placed; " : ""}]
  foreach region {band east strip} {
    set room [dict get $rooms $region]
    set density [expr {[dict get $region_area $region] / $room}]
    result density_$region [expr {!$unplaced && $density <= $compact_region_density}] \
      [format "%s%.1f%% of the %s's room of %.0f um2, at most %.0f%%" $unplaced_note [expr {100 * $density}] $region $room \
      [expr {100 * $compact_region_density}]]
  }
  set unit_checks {band_units {u_snapshot u_trace u_tag_fifo u_regs u_apb} {band} 0.85}
  if {$layout eq "compact"} {
    lappend unit_checks east_units {u_interp_bank u_sample_in} {east strip} 0.95
  }
  foreach {name units home share} $unit_checks {
    set inside 0.0
    set total 0.0
    foreach unit $units {
      if {![dict exists $unit_area $unit]} continue
      dict for {region value} [dict get $unit_area $unit] {
        set total [expr {$total + $value}]
        if {$region in $home} {
          set inside [expr {$inside + $value}]
        }
      }
    }
    set part [expr {$total > 0 ? $inside / $total : 0.0}]
    result $name [expr {!$unplaced && $part >= $share}] \
      [format "%s%.1f%% of the logic of %s (%.0f um2) in the %s, at least %.0f%%" $unplaced_note [expr {100 * $part}] \
      [join $units {, }] $total [join $home { and }] [expr {100 * $share}]]
  }
}

# loop regions
# The speed grade's loops are placed by design. Each loop's registers and
# clock gates must lie in its region, and its logic (every cell whose loads
# all belong to the loop) near it, within the margin that repair and
# legalization need.
if {$layout ne "base" && [llength $loop_regions]} {
  set patterns {}
  foreach {name box include exclude} $loop_regions {
    lappend patterns $name $include $exclude
  }
  set loop_area {}
  foreach inst [$block getInsts] {
    if {[crx_cell_class $inst] ne "logic" || ![$inst isPlaced]} continue
    set group [crx_group_of $inst $patterns]
    if {$group eq "none"} continue
    set master [[$inst getMaster] getName]
    set kind [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master] ? "registers" : "logic"}]
    set box [$inst getBBox]
    lassign [dict get $loop_regions_boxes $group] region_west region_south region_east region_north
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set margin $loop_region_margin
    set where [expr {$x >= $region_west - $margin && $x <= $region_east + $margin
      && $y >= $region_south - $margin && $y <= $region_north + $margin ? "inside" : "outside"}]
    dict set loop_area $group $kind $where [expr {([dict exists $loop_area $group $kind $where] ? [dict get $loop_area $group $kind $where] : 0.0) \
      + [um [$box getDX]] * [um [$box getDY]]}]
  }
  foreach {name box include exclude} $loop_regions {
    set parts {}
    foreach kind {registers logic} {
      set inside [expr {[dict exists $loop_area $name $kind inside] ? [dict get $loop_area $name $kind inside] : 0.0}]
      set outside [expr {[dict exists $loop_area $name $kind outside] ? [dict get $loop_area $name $kind outside] : 0.0}]
      dict set parts $kind [expr {$inside + $outside > 0 ? $inside / ($inside + $outside) : 0.0}]
      dict set parts ${kind}_area [expr {$inside + $outside}]
    }
    set share [dict get $loop_region_share $name]
    result loop_$name [expr {[dict get $parts registers] >= 0.99 && [dict get $parts logic] >= $share}] \
      [format "registers %.1f%% (%.0f um2, at least 99%%) and logic %.1f%% (%.0f um2, at least %.0f%%) within %.0f um of %s um" \
      [expr {100 * [dict get $parts registers]}] [dict get $parts registers_area] [expr {100 * [dict get $parts logic]}] \
      [dict get $parts logic_area] [expr {100 * $share}] $loop_region_margin [join $box { }]]
  }
}

# pins by side
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq {NULL}} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq {} || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    return {}
  }
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[lindex [$pin getBoxes] 0] getTechLayer] getName]]
}
proc check_side {name pattern side low high} {
  global die
  set problems {}
  set count 0
  foreach bterm [$::block getBTerms] {
    set pin [$bterm getName]
    if {![string match $pattern $pin]} continue
    incr count
    lassign [pin_box $pin] x y
    if {$x eq ""} {
      lappend problems "$pin is not placed"
      continue
    }
    switch $side {
      north { set ok [expr {$y >= [$die yMax] - 1000 && $x >= $low && $x <= $high}] }
      south { set ok [expr {$y <= [$die yMin] + 1000 && $x >= $low && $x <= $high}] }
      east { set ok [expr {$x >= [$die xMax] - 1000 && $y >= $low && $y <= $high}] }
      west { set ok [expr {$x <= [$die xMin] + 1000 && $y >= $low && $y <= $high}] }
    }
    if {!$ok} {
      lappend problems "$pin at [format {%.1f %.1f} [um $x] [um $y]]"
    }
  }
  if {!$count} {
    lappend problems "no port matches $pattern"
  }
  result $name [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$count pins on the $side edge"}]
}
set north_end [[lindex $north end] getBBox]
set south_end [[lindex $south end] getBBox]
set band_low [[lindex $south 0] getBBox]
set band_high [[lindex $north 0] getBBox]
check_side pins_samples smp_* north [$north_end xMax] [$die xMax]
check_side pins_symbols sym_* south [$south_end xMax] [$die xMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set quarter [expr {[$die dy] / 4}]
check_side pins_actuator act_cmd* east [expr {$middle - $quarter}] [expr {$middle + $quarter}]
foreach group {apb_* scan_* clk pclk rst_n presetn} {
  check_side "pins_[string trim $group *_]" $group west [$band_low yMax] [$band_high yMin]
}
lassign [pin_box clk] x y
if {$y ne ""} {
  result clock_mid_height [expr {abs($y - $middle) <= 10 * $dbu}] [format "clk at %.1f um, middle %.1f um" [um $y] [um $middle]]
}

# samples in index order west to east, each sample's I and Q side by side
set problems {}
set previous -1
for {set sample 0} {$sample < 8} {incr sample} {
  set xs {}
  for {set bit [expr {6 * $sample}]} {$bit < 6 * $sample + 6} {incr bit} {
    foreach arm {smp_i smp_q} {
      lappend xs [lindex [pin_box "$arm\[$bit\]"] 0]
    }
  }
  if {"" in $xs} {
    lappend problems "sample $sample has unplaced pins"
    continue
  }
  set xs [lsort -integer $xs]
  if {[lindex $xs 0] <= $previous} {
    lappend problems "sample $sample overlaps the one before it"
  }
  set previous [lindex $xs end]
}
result sample_order [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "samples 0 to 7 from west to east, I and Q together"}]

# routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_ok [expr {[lindex $signal_layers 0] in $allowed && [lindex $signal_layers end] in $allowed}]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [lindex [pin_box [$bterm getName]] 2]
  if {$layer ni $allowed} {
    set layer_ok 0
    lappend problems "pin [$bterm getName] on $layer"
  }
}
result routing_layers $layer_ok "signals on [join $signal_layers -], pins on Metal1 to Metal5 [join [lrange $problems 0 4] {; }]"

# scan
proc net_driver {net} {
  if {$net eq {NULL}} {
    return {}
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return {}
}
# Whether a net is driven by the named port, through buffers only
proc from_port {net port} {
  while {$net ne {NULL}} {
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq {} || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne {NULL}} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set next [$driver findITerm CLK]
    if {$next eq {NULL}} {
      set next [$driver findITerm A]
    }
    if {$next eq {NULL}} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# A register's clock tap is the cell through which it takes its clock from
# the trunk: a tap buffer, a feed beside it, or a large clock gate on a
# column node.
proc clock_tap {inst} {
  set net [[$inst findITerm CLK] getNet]
  set below {}
  for {set depth 0} {$depth < 64 && $net ne {NULL}} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    if {[regexp {^clock_(root|centre|h[0-9])} [$driver getName]]} {
      return [expr {$below eq {} ? {} : [$below getName]}]
    }
    set below $driver
    set next [$driver findITerm CLK]
    if {$next eq {NULL}} {
      set next [$driver findITerm A]
    }
    if {$next eq {NULL}} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Spare flops stay off the chains with RESET_B on their tie until a metal
# revision uses one. A used spare takes a reset net in place of the tie and
# then belongs on a clk chain like every other flop.
set plain {}
set scan_flops {}
set spare_flops 0
set unused_spares {}
set used_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {![string match sg13g2_sdf* $master]} continue
    set reset [net_driver [[$inst findITerm RESET_B] getNet]]
    if {$reset ne {} && [string match sg13g2_tie* [[$reset getMaster] getName]]} {
      incr spare_flops
      dict set unused_spares $inst 1
    } else {
      lappend used_spares $inst
      dict set scan_flops $inst 0
    }
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {![llength $plain] && [dict size $scan_flops]}] \
  "[expr {[dict size $scan_flops] - [llength $used_spares]}] scan flops, [llength $plain] plain flops, $spare_flops spare flops off the chains"

# chains, traced back from each scan_out through repeaters and hold buffers
set chains {}
set problems {}
set spare_problems {}
set placed_on {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$scan_out eq {NULL} ? {NULL} : [$scan_out getNet]}]
  set length 0
  set domains {}
  set last {}
  set reached 0
  set order {}
  while {$net ne {NULL}} {
    if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      set reached 1
      break
    }
    set driver [net_driver $net]
    if {$driver ne {} && [regexp {^sg13g2_(buf|dlygate4sd[0-9]|inv)_} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    # the AND with scan_mode in front of each scan_out port
    if {$driver ne {} && [string match sg13g2_and2* [[$driver getMaster] getName]]
        && [from_port [[$driver findITerm B] getNet] scan_mode]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$driver ne {} && [dict exists $unused_spares $driver]} {
      lappend spare_problems "[$driver getName] is on chain $chain with RESET_B still on its tie"
    } elseif {$driver eq {} || ![dict exists $scan_flops $driver]} {
      break
    } else {
      dict set scan_flops $driver [expr {[dict get $scan_flops $driver] + 1}]
    }
    if {$last eq {}} {
      set last $driver
    }
    lappend order $driver
    dict set domains [clock_root $driver] 1
    incr length
    set net [[$driver findITerm SCD] getNet]
  }
  if {!$reached || !$length} {
    lappend problems "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend problems "chain $chain mixes [dict keys $domains]"
  }
  set net [[$last findITerm D] getNet]
  set source [net_driver $net]
  while {$source ne {} && [regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
    set source [net_driver [[$source findITerm A] getNet]]
  }
  if {$source ne {} && [dict exists $scan_flops $source] && [clock_root $source] ne [clock_root $last]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend chains "$chain:[lindex [dict keys $domains] 0]:$length"

  # Each used spare sits between two flops, the one before it further from
  # scan_out in this trace.
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {$inst in $used_spares} {
      dict set placed_on $inst [list $chain [lindex $order [expr {$index + 1}]] \
        [expr {$index ? [lindex $order [expr {$index - 1}]] : {}}] [dict keys $domains]]
    }
  }
}
set clk_count [llength [lsearch -all $chains *:clk:*]]
set pclk_count [llength [lsearch -all $chains *:pclk:*]]
if {$clk_count != 7 || $pclk_count != 1} {
  lappend problems "$clk_count chains in clk and $pclk_count in pclk, expected 7 and 1"
}
set outside 0
dict for {inst uses} $scan_flops {
  if {$uses != 1} {
    incr outside
  }
}
if {$outside} {
  lappend problems "$outside scan flops are not on exactly one chain"
}
result scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [join $chains " "]}]

# used spares
# A new link is timed in shift mode like any other, and its hold is met
# without new cells only when both neighbours share the spare's clock tap.
# The pclk chain is never used, since pclk reaches its registers 0.5 to
# 0.7 ns before clk at the fast corner.
set placements {}
foreach inst $used_spares {
  set name [$inst getName]
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq {NULL} || ![from_port $enable scan_en]} {
    lappend spare_problems "$name has SCE off scan_en"
  }
  if {[net_driver [[$inst findITerm RESET_B] getNet]] eq {}} {
    lappend spare_problems "$name has an undriven RESET_B"
  }
  if {![dict exists $placed_on $inst]} {
    lappend spare_problems "$name has RESET_B off its tie but is on no chain"
    continue
  }
  lassign [dict get $placed_on $inst] chain before after domains
  if {$domains ne {clk}} {
    lappend spare_problems "$name is on chain $chain, which is in [join $domains { and }]"
  }
  set tap [clock_tap $inst]
  if {$tap eq {}} {
    lappend spare_problems "$name hangs under no clock tap"
    continue
  }
  foreach neighbour [list $before $after] side {after before} {
    if {$neighbour eq {}} {
      lappend spare_problems "$name is next to a scan port on chain $chain"
      continue
    }
    set other [clock_tap $neighbour]
    if {$other ne $tap} {
      lappend spare_problems "$name (under $tap) comes $side [$neighbour getName] (under [expr {$other eq {} ? "no tap" : $other}]) on chain $chain"
    }
  }
  if {$before ne {} && $after ne {}} {
    lappend placements "$name on chain $chain between [$before getName] and [$after getName] under $tap"
  }
}
result spare_flops [expr {![llength $spare_problems]}] [expr {[llength $spare_problems] ? [join [lrange $spare_problems 0 4] "; "] \
  : "$spare_flops off the chains with RESET_B tied, [llength $used_spares] used[expr {[llength $placements] ? ": [join $placements {; }]" : {}}]"}]

puts [join $results \n]
if {$failed} {
  puts "CHECK FLOORPLAN FAIL, $layout layout, database $::env(ODB)"
  exit 1
}
puts "CHECK FLOORPLAN PASS, $layout layout, database $::env(ODB)"
