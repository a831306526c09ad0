# Floorplan of the compact layout: pins, macros and scan flops as in the base
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $threads

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design crx

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc crx_macros_of {macros master} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set snapshot_srams [crx_macros_of $macros RM_IHPSG13_1P_256x48_c2_bm_bist]
# The tag FIFO goes east, nearer the marker correlator.
set buffer_srams [lsort -command {apply {{a b} {expr {[string match *tags* [$a getName]] - [string match *tags* [$b getName]]}}}} \
  [crx_macros_of $macros RM_IHPSG13_1P_256x64_c2_bm_bist]]
if {[llength $snapshot_srams] != 2 || [llength $buffer_srams] != 2} {
  error "expected two 256x48 and two 256x64 SRAMs, found [llength $snapshot_srams] and [llength $buffer_srams]"
}

# outline
# The die comes from the compact settings. The core is the die less the
# base's pin margin, rounded down to whole rows and sites.
set core_margin 10.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
set core_rows [expr {int(floor(($die_ury - $margin_y - $core_margin + 1e-6) / $row_height))}]
set core_sites [expr {int(floor(($die_urx - $margin_x - $core_margin + 1e-6) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
if {abs($die_urx / $die_ury - 5.0) > 1e-6} {
  error "die $die_urx x $die_ury is not 5:1"
}
if {abs($die_urx / $site_width - round($die_urx / $site_width)) > 1e-6} {
  error "die width $die_urx is not a whole number of sites"
}
puts [format "outline: die %.2f x %.2f um, %.0f um2, core %.2f x %.2f um, %d rows, %d sites" \
  $die_urx $die_ury [expr {$die_urx * $die_ury}] $core_width $core_height $core_rows $core_sites]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.3f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $margin_x $margin_y $core_urx $core_ury]

# One tie cell for each constant pin, then drop what ABC left for drive, so
# that sizing starts from the logic alone.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
remove_buffers

# tracks
# The kit's cells sit on a 0.48 by 0.42 grid, so every routing layer gets
# those pitches in place of the platform's mixed ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM rows
# The snapshot pair sits flush with the north edge, pins down to the band.
# The trace and tag pair sits flush with the south edge, mirrored so its pins
# face up. Both rows start at the west end.
set x $margin_x
foreach inst [lreverse $snapshot_srams] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ury - $height}]] -orientation R0 -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}
set north_row_end $x
set x $margin_x
foreach inst $buffer_srams {
  place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}
set south_row_end $x
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
proc crx_spread {names side from to layer} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      north { set location [list $position $::die_ury]; set size {0.3 0.6} }
      south { set location [list $position 0]; set size {0.3 0.6} }
      east { set location [list $::die_urx $position]; set size {0.6 0.3} }
      west { set location [list 0 $position]; set size {0.6 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc crx_bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# samples on the north edge, each sample's I and Q side by side, sample 0 west
set sample_pins {smp_valid}
for {set sample 0} {$sample < 8} {incr sample} {
  set low [expr {6 * $sample}]
  lappend sample_pins {*}[crx_bus smp_i [expr {$low + 5}] $low] {*}[crx_bus smp_q [expr {$low + 5}] $low]
}
crx_spread $sample_pins north [expr {$north_row_end + 2 * $macro_halo}] $core_urx $pin_layer_vertical

# soft symbols and marker on the south edge
set symbol_pins [concat [crx_bus sym_data 23 0] sym_valid [crx_bus sym_slip 1 0] sym_mark [crx_bus sym_mark_lane 1 0] sym_mark_inv]
crx_spread $symbol_pins south [expr {$south_row_end + 2 * $macro_halo}] $core_urx $pin_layer_vertical

# actuator command centred on the east edge
set middle [expr {$die_ury / 2}]
crx_spread [crx_bus act_cmd 15 0] east [expr {$middle - 40}] [expr {$middle + 40}] $pin_layer_horizontal

# APB, clocks, resets and scan on the west edge, between the SRAM rows, clk at mid-height
set band_low [expr {$margin_y + [[[lindex $buffer_srams 0] getMaster] getHeight] / double($dbu) + 2 * $macro_halo}]
set band_high [expr {$core_ury - [[[lindex $snapshot_srams 0] getMaster] getHeight] / double($dbu) - 2 * $macro_halo}]
set lower_pins [concat [crx_bus apb_prdata 31 0] apb_pready apb_pslverr apb_psel apb_penable apb_pwrite \
  [crx_bus apb_paddr 11 0] presetn pclk]
set upper_pins [concat rst_n scan_en scan_mode [crx_bus scan_in 7 0] [crx_bus scan_out 7 0] [crx_bus apb_pwdata 31 0]]
set pitch [expr {($band_high - $band_low) / ([llength $lower_pins] + [llength $upper_pins] + 1)}]
crx_spread $lower_pins west [expr {$middle - $pitch * ([llength $lower_pins] + 0.5)}] [expr {$middle - $pitch / 2}] $pin_layer_horizontal
crx_spread clk west [expr {$middle - $pitch / 2}] [expr {$middle + $pitch / 2}] $pin_layer_horizontal
crx_spread $upper_pins west [expr {$middle + $pitch / 2}] [expr {$middle + $pitch * ([llength $upper_pins] + 0.5)}] $pin_layer_horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# The tie cells were put beside their loads, some outside the rows. Global
# placement places them with the rest.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Every flop becomes a scan flop now, because scan_replace crashes on this kit
# once the power grid exists.
scan_replace

# reports
tee -file $out_dir/floorplan.rpt {report_design_area}
write_db $out_dir/crx.odb
