# Spare cells for metal-only fixes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents
# The flop and the tie cells take the lower row of a group, the gates the
# upper one, so both rows come out about 24 um wide.
set group_rows {
  {flop sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo}
  {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xnor2 sg13g2_xnor2_1
   inv sg13g2_inv_2 buf sg13g2_buf_4 mux2 sg13g2_mux2_1}
}
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach {kind master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# rows and sites
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc spare_row {y left right} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $left && [$box xMax] >= $right} {
      return $row
    }
  }
  return {}
}

# keep-outs
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# grid
# Groups stand 200 um apart in x and 32 rows (120.96 um) apart in y, centred
# on the core. That gives 13 columns and 4 rows, of which 38 points lie
# clear of the SRAMs and their halo.
set core [$block getCoreArea]
set pitch_x [expr {200 * $dbu}]
set pitch_rows 32
set columns [expr {[$core dx] / $pitch_x}]
set core_rows [expr {[$core dy] / $row_height}]
set grid_rows [expr {$core_rows / $pitch_rows}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set first_row [expr {($core_rows - ($grid_rows - 1) * $pitch_rows - [llength $group_rows]) / 2}]

# Data, select and scan inputs are held low by the group's tielo cells, at
# most eight loads to a tie because of the kit's fanout limit. The flop's
# RESET_B is held high, and its CLK hangs on clk as an ordinary sink of the
# tree, since check_setup counts a tied clock pin as an unclocked register.
set tie_loads 8
set clock_net [[$block findBTerm clk] getNet]

set spares {}
set ties {}
set groups 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  set bottom [expr {[$core yMin] + ($first_row + $grid_row * $pitch_rows) * $row_height}]
  set top [expr {$bottom + [llength $group_rows] * $row_height}]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$first_x + $column * $pitch_x - $group_width / 2}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set right [expr {$left + $group_width}]
    set blocked 0
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        set blocked 1
      }
    }
    if {$blocked} continue
    incr groups
    set prefix [format "spare_%d_%02d" $grid_row $column]

    # cells
    set members {}
    set y $bottom
    foreach cells $group_rows {
      set row [spare_row $y $left $right]
      if {$row eq {}} {
        error "no row under the spare group $prefix at [expr {double($left) / $dbu}] [expr {double($y) / $dbu}] um"
      }
      set x $left
      foreach {kind master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set members $kind $inst
        incr x [$master getWidth]
      }
      incr y $row_height
    }

    # ties
    set high [odb::dbNet_create $block ${prefix}_high]
    [[dict get $members tiehi] findITerm L_HI] connect $high
    set low_nets {}
    foreach kind [dict keys $members tielo_*] {
      set net [odb::dbNet_create $block ${prefix}_low_[lindex [split $kind _] end]]
      [[dict get $members $kind] findITerm L_LO] connect $net
      lappend low_nets $net
    }
    set loads 0
    dict for {kind inst} $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "RESET_B"} {
          $iterm connect $high
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        set net [lindex $low_nets [expr {$loads / $tie_loads}]]
        if {$net eq {}} {
          error "$prefix has more than [expr {[llength $low_nets] * $tie_loads}] inputs to hold low"
        }
        $iterm connect $net
        incr loads
      }
    }
    lappend ties [$high getName] {*}[lmap net $low_nets { $net getName }]
    lappend spares {*}[lmap inst [dict values $members] { $inst getName }]
  }
}

# dont_touch
# Supplies are joined first, since global_connect skips dont_touch cells
# (ODB-0383). The flop is left free, because the tree builder stops on a
# dont_touch instance (ODB-0370).
global_connect
set fixed [lsearch -all -inline -not $spares *_flop]
set_dont_touch [get_cells $fixed]
set_dont_touch [get_nets $ties]

# summary
set area 0.0
foreach name $spares {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [format "spares: %d groups, %d cells, %.1f um2, pitch %.2f x %.2f um" $groups [llength $spares] \
  $area [expr {double($pitch_x) / $dbu}] [expr {double($pitch_rows * $row_height) / $dbu}]]
set file [open $out_dir/spares.rpt w]
puts $file $summary
foreach name [lsearch -all -inline $spares *_flop] {
  lassign [[$block findInst $name] getLocation] x y
  puts $file [format "%-20s %8.2f %7.2f" [string range $name 0 end-5] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file
puts $summary
