# Hand-off views: abstract LEF, timing models, SDC, and the checks of each
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set check_dir $out_dir/check
set view $::env(VIEW)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/crx_func.sdc"}]

# kit Liberty by corner
# The SRAMs have no -40 C view, so their -55 C view stands in at the fast corner.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set cell_libs [dict create slow_1p08V_125C $slow_lib]
set sram_libs [dict create slow_1p08V_125C $sram_slow_libs]
foreach {corner sram_corner} {typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} {
  dict set cell_libs $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  dict set sram_libs $corner [lmap master $sram_masters { string cat $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib }]
}

# port groups of the model check, with the clock that times each
set port_groups {
  samples     {input  clk  {smp_i[*] smp_q[*] smp_valid}}
  apb_inputs  {input  pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  symbols     {output clk  {sym_*}}
  actuator    {output clk  {act_cmd[*]}}
  apb_outputs {output pclk {apb_prdata[*] apb_pready apb_pslverr}}
}

# The models must agree with full timing to within this, in ps, at every
# port. Their output tables step from 1 fF to 23.4 fF, across the 10 fF and
# 20 fF loads, and the driver sees an input as one lumped capacitance. Both
# leave a few picoseconds.
set tolerance_ps 5.0

# Reads or links, and stops on any warning, which means a name that matches
# nothing. OpenROAD's messages pass through its logger, which tee sees and
# OpenSTA's redirect does not.
proc without_warnings {command argument} {
  if {[info commands tee] ne ""} {
    tee -quiet -variable messages [list {*}$command $argument]
  } else {
    sta::redirect_string_begin
    set failed [catch {{*}$command $argument} result options]
    set messages [sta::redirect_string_end]
    if {$failed} {
      puts $messages
      return -options $options $result
    }
  }
  if {[regexp -line {^(\[?WARNING|Warning|\[?ERROR|Error).*$} $messages line]} {
    puts $messages
    error "$argument reads with warnings, the first: $line"
  }
}

# The check's port context, the same around the block and around its model:
# the SDC's driver and loads, and every budget at zero.
proc port_context {} {
  foreach {group spec} $::port_groups {
    lassign $spec direction clock patterns
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ports
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports {act_cmd[*]}]
}

# Setup and hold time at each input and clock-to-output at each output, in ns
# against the clock edge at the block's pin. A port with no path gets none.
# Each search frees the paths of the one before, so every figure is taken
# at once.
proc path_figure {options figure} {
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    return none
  }
  return [expr {1e9 * [$path $figure]}]
}
proc port_figures {} {
  set figures {}
  foreach {group spec} $::port_groups {
    lassign $spec direction clock patterns
    set period [expr {1e9 * [[get_clocks $clock] period]}]
    foreach name [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]] {
      set port [get_ports $name]
      if {$direction eq "input"} {
        set slack [path_figure [list -from $port -path_delay max] slack]
        lappend figures $group $name setup [expr {$slack eq "none" ? "none" : $period - $slack}]
        set slack [path_figure [list -from $port -path_delay min] slack]
        lappend figures $group $name hold [expr {$slack eq "none" ? "none" : -$slack}]
      } else {
        lappend figures $group $name max [path_figure [list -to $port -path_delay max] data_arrival_time]
        lappend figures $group $name min [path_figure [list -to $port -path_delay min] data_arrival_time]
      }
    }
  }
  return $figures
}

# Each pin block of a Liberty model written by write_timing_model, whose pin
# groups open and close at an indent of four
proc liberty_pins {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  set name {}
  foreach line $lines {
    if {$name ne {}} {
      append block $line\n
      if {$line eq "    \}"} {
        dict set pins $name $block
        set name {}
      }
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set block $line\n
    }
  }
  return $pins
}

# The first point of the rectangle from 0 0 to width height that none of the
# boxes (x_min y_min x_max y_max) covers, or nothing. The edges of the boxes
# cut the rectangle into cells, each covered or not as a whole.
proc uncovered {boxes width height} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    lappend xs {*}[lmap x [list $x_min $x_max] { expr {min(max($x, 0), $width)} }]
    lappend ys {*}[lmap y [list $y_min $y_max] { expr {min(max($y, 0), $height)} }]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach x_min [lrange $xs 0 end-1] x_max [lrange $xs 1 end] {
    foreach y_min [lrange $ys 0 end-1] y_max [lrange $ys 1 end] {
      set covered 0
      foreach box $boxes {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$box_x_min <= $x_min && $box_y_min <= $y_min && $box_x_max >= $x_max && $box_y_max >= $y_max} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return [list $x_min $y_min]
      }
    }
  }
  return {}
}

switch $view {
  abstract - abstract_check {
    # abstract_check checks the LEF given in LEF and writes nothing
    read_db $::env(IN_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set check_db [odb::dbDatabase_create]
    odb::read_lef $check_db $tech_lef
    set scale [expr {double([$check_db getDbuPerMicron]) / [$block getDbUnitsPerMicron]}]

    # TopMetal1 spacing of the kit at the width of the supply straps. The kit
    # gives TopMetal1 a single SPACING and no width table, so the width does
    # not change it.
    set supply_boxes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL"} continue
      foreach bpin [$bterm getBPins] {
        lappend supply_boxes {*}[$bpin getBoxes]
      }
    }
    set strap_width [tcl::mathfunc::max {*}[lmap box $supply_boxes { expr {min([$box getDX], [$box getDY])} }]]
    set spacing [[[$check_db getTech] findLayer TopMetal1] getSpacing [expr {round($strap_width * $scale)}]]

    if {$view eq "abstract"} {
      set lef $out_dir/crx.lef
      write_abstract_lef -bloat_occupied_layers $lef

      # The writer obstructs TopMetal1 over the whole die, over the supply pins
      # too, and the chip cannot land TopVia2 on them there. Its rectangle is
      # replaced by full-height ones between the straps, each strap widened by
      # the spacing.
      set block_spacing [expr {round($spacing / $scale)}]
      set gaps [lsort -integer -index 0 [lmap box $supply_boxes {
        list [expr {[$box xMin] - [$die xMin] - $block_spacing}] [expr {[$box xMax] - [$die xMin] + $block_spacing}]
      }]]
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      set die_height [expr {[$die dy] / $dbu}]
      set rects {}
      set x 0
      foreach gap [concat $gaps [list [list [$die dx] [$die dx]]]] {
        lassign $gap gap_min gap_max
        if {$gap_min > $x} {
          lappend rects "     RECT  [expr {$x / $dbu}] 0 [expr {$gap_min / $dbu}] $die_height ;"
        }
        set x [expr {max($x, $gap_max)}]
      }

      set file [open $lef]
      set lines [split [read $file] \n]
      close $file
      set result {}
      set obstructions 0
      set layer {}
      set replaced 0
      foreach line $lines {
        if {$line eq "  OBS"} {
          set obstructions 1
        } elseif {$line eq "  END"} {
          set obstructions 0
        }
        if {$obstructions && [regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
          lappend result $line
          if {$layer eq "TopMetal1"} {
            lappend result {*}$rects
            incr replaced
          }
          continue
        }
        if {$obstructions && $layer eq "TopMetal1" && [string match "*RECT *" $line]} continue
        lappend result $line
      }
      if {$replaced != 1} {
        error "$lef has $replaced TopMetal1 obstructions, expected one"
      }
      set file [open $lef w]
      puts -nonewline $file [join $result \n]
      close $file
    } else {
      set lef $::env(LEF)
    }

    # read back into a database of its own
    odb::read_lef $check_db $lef
    set master [$check_db findMaster crx]
    if {$master eq "NULL"} {
      error "$lef holds no macro crx"
    }
    set lef_dbu [expr {double([$check_db getDbuPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width != round([$die dx] * $scale) || $height != round([$die dy] * $scale)} {
      error "the macro in $lef is $width x $height, the die [$die dx] x [$die dy]"
    }
    set pins [llength [$master getMTerms]]
    set ports [llength [$block getBTerms]]
    if {$pins != $ports} {
      error "the macro in $lef has $pins pins, the block $ports ports"
    }

    # signal pins at the die edge, Metal2 on the long edges and Metal3 on the short ones
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
      if {![llength $boxes]} {
        error "pin $name in $lef has no shape"
      }
      if {[$mterm getSigType] ne "SIGNAL"} {
        dict set supplies $name [list [$mterm getSigType] $boxes]
        continue
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == 0 || [$box yMax] == $height} {
          set wanted Metal2
        } elseif {[$box xMin] == 0 || [$box xMax] == $width} {
          set wanted Metal3
        } else {
          error "pin $name in $lef is not at the die edge"
        }
        if {$layer ne $wanted} {
          error "pin $name in $lef is on $layer, not $wanted"
        }
      }
    }

    # supply pins, every TopMetal1 strap of the block
    set strap_count 0
    foreach {name use} {VDD POWER VSS GROUND} {
      if {![dict exists $supplies $name]} {
        error "$lef has no supply pin $name"
      }
      lassign [dict get $supplies $name] sig_type boxes
      if {$sig_type ne $use} {
        error "supply pin $name in $lef has USE $sig_type, not $use"
      }
      set lef_straps 0
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal1"} {
          error "supply pin $name in $lef has a shape on $layer"
        }
        if {[$box yMin] == 0 && [$box yMax] == $height} {
          incr lef_straps
        }
      }
      set straps 0
      foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"
              && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
            incr straps
          }
        }
      }
      if {$lef_straps != $straps || !$straps} {
        error "supply pin $name in $lef has $lef_straps straps, the block $straps"
      }
      incr strap_count $straps
    }
    if {[dict size $supplies] != 2} {
      error "$lef has supply pins [dict keys $supplies], expected VDD and VSS"
    }

    # Obstructions over the whole die on Metal1 to Metal5, on TopMetal1 over
    # all but a gap around each supply pin, and nothing on TopMetal2
    set obstructions {Metal1 {} Metal2 {} Metal3 {} Metal4 {} Metal5 {} TopMetal1 {}}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        error "$lef has an obstruction on TopMetal2"
      }
      dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set gaps {}
    dict for {name supply} $supplies {
      foreach box [lindex $supply 1] {
        lappend gaps [list $name [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
    foreach obstruction [dict get $obstructions TopMetal1] {
      lassign $obstruction x_min y_min x_max y_max
      foreach gap $gaps {
        lassign $gap name gap_x_min gap_y_min gap_x_max gap_y_max
        if {$x_min < $gap_x_max && $x_max > $gap_x_min && $y_min < $gap_y_max && $y_max > $gap_y_min} {
          error "$lef has a TopMetal1 obstruction at ([join [lmap value $obstruction { expr {$value / $lef_dbu} }]]) um\
            closer than [expr {$spacing / $lef_dbu}] um to supply pin $name"
        }
      }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set boxes [dict get $obstructions $layer]
      if {$layer eq "TopMetal1"} {
        lappend boxes {*}[lmap gap $gaps { lrange $gap 1 end }]
      }
      set hole [uncovered $boxes $width $height]
      if {[llength $hole]} {
        error "$lef leaves $layer unobstructed at ([join [lmap value $hole { expr {$value / $lef_dbu} }]]) um"
      }
    }
    set file [open $lef]
    set text [read $file]
    close $file
    if {[string first TopMetal2 $text] >= 0} {
      error "$lef names TopMetal2"
    }
    puts [format "abstract: %d pins, %d supply straps, obstructions over the die on Metal1 to Metal5,\
      on TopMetal1 in %d rectangles clear of the supply pins by %s um" \
      $pins $strap_count [llength [dict get $obstructions TopMetal1]] [expr {$spacing / $lef_dbu}]]
    if {$view eq "abstract_check"} {
      puts "PASS abstract check of $lef"
    } else {
      # wrapper of the model for the check, every port of the block
      set widths {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
          set top [expr {[dict exists $widths $bus] ? max($bit, [lindex [dict get $widths $bus] 1]) : $bit}]
          dict set widths $bus [list $direction $top]
        } else {
          dict set widths $name [list $direction {}]
        }
      }
      set names [lsort [dict keys $widths]]
      set file [open $check_dir/crx_check.v w]
      puts $file "module crx_check ([join $names {, }]);"
      foreach name $names {
        lassign [dict get $widths $name] direction top
        puts $file [expr {$top eq {} ? "  $direction $name;" : "  $direction \[$top:0\] $name;"}]
      }
      puts $file "  crx block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
      puts $file "endmodule"
      close $file
    }
  }

  reference - model - early {
    # One corner's full timing, its late model and its early model, each in
    # a session of its own
    set corner $::env(CORNER)
    set_thread_count $threads

    # write_timing_model takes every output arc from late timing alone, and
    # the cells' pin capacitance is a range whose low end serves early timing.
    # The early model is written with a run-time copy of the cell Liberty
    # whose ranges end at their low ends, so that late timing runs on early
    # capacitance. The SRAM views give no ranges.
    if {$view eq "early"} {
      set file [open [dict get $cell_libs $corner]]
      set liberty [read $file]
      close $file
      set ranges [regsub -all {(capacitance_range \()\s*([-0-9.eE+]+)\s*,\s*[-0-9.eE+]+\s*\)} $liberty {\1\2, \2)} liberty]
      if {!$ranges} {
        error "[dict get $cell_libs $corner] gives no capacitance ranges"
      }
      set cell_lib $check_dir/sg13g2_stdcell_${corner}_low_capacitance.lib
      set file [open $cell_lib w]
      puts -nonewline $file $liberty
      close $file
      unset liberty
      read_liberty $cell_lib
    } else {
      read_liberty [dict get $cell_libs $corner]
    }
    foreach lib [dict get $sram_libs $corner] {
      read_liberty $lib
    }
    read_db $::env(IN_DB)
    set block [ord::get_db_block]

    # The model is written from the function SDC without the clock port's
    # driver, which write_timing_model would put into every arc. Derates,
    # uncertainty, port budgets and loads are left to the top, which applies
    # them to the block as to any cell.
    set file [open $func_sdc]
    set constraints [read $file]
    close $file
    set dropped {set_driving_cell|set_timing_derate|set_clock_uncertainty|set_load|set_input_delay|set_output_delay}
    regsub -all -line "^\\s*($dropped) .*$" $constraints {} constraints
    regsub -all -line {^\s*(source /opt/signoff/sdc\.tcl|set \w+ \[at_mean_arrival \w+\])\s*$} $constraints {} constraints
    set model_sdc $check_dir/crx_func_${corner}_$view.sdc
    set file [open $model_sdc w]
    puts -nonewline $file $constraints
    close $file
    set ::clock_tree_built 1
    without_warnings read_sdc $model_sdc
    set spef $out_dir/crx_$corner.spef
    without_warnings read_spef $spef

    switch $view {
      reference {
        # clock insertion delay at the registers, SRAMs left out
        set file [open $check_dir/clock_$corner.txt w]
        foreach clock {clk pclk} {
          set arrivals {}
          foreach pin [all_registers -clock_pins -clock $clock] {
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
          }
          if {![llength $arrivals]} {
            error "$clock reaches no register"
          }
          set sorted [lsort -real $arrivals]
          puts $file [format "%s %d %.4f %.4f %.4f" $clock [llength $arrivals] [lindex $sorted 0] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
        }
        close $file

        # Full timing at the ports. The SPEF is read again because OpenSTA
        # keeps each port net reduced with the load it was first timed at.
        port_context
        without_warnings read_spef $spef
        set file [open $check_dir/crx_$corner.figures w]
        foreach clock {clk pclk} {
          puts $file [format "clock %s %.4f" $clock [expr {1e9 * [[get_clocks $clock] period]}]]
        }
        foreach {group name kind value} [port_figures] {
          set bterm [$block findBTerm [string map {\\ {}} $name]]
          set net [$bterm getNet]
          if {$value eq "none" && [$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
            set value unread
          }
          if {[string is double -strict $value]} {
            set value [format %.4f $value]
          }
          puts $file "$group $name $kind $value"
        }
        close $file

        # the driver's transition at each data input, for the models
        set file [open $check_dir/input_slews_$corner.txt w]
        foreach {group spec} $port_groups {
          lassign $spec direction clock patterns
          if {$direction ne "input"} continue
          foreach port [get_ports $patterns] {
            puts $file [join [concat [list [get_full_name $port]] [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
              format %.5f [get_property $port $property]
            }]]]
          }
        }
        close $file
      }

      model - early {
        # The data inputs get the transition of the SDC's driver, with no
        # driver delay, which the top adds from the pin capacitance.
        set file [open $check_dir/input_slews_$corner.txt]
        foreach line [split [string trim [read $file]] \n] {
          lassign $line name max_rise max_fall min_rise min_fall
          set port [get_ports $name]
          set_input_transition -rise -max $max_rise $port
          set_input_transition -fall -max $max_fall $port
          set_input_transition -rise -min $min_rise $port
          set_input_transition -fall -min $min_fall $port
        }
        close $file
        set late $out_dir/crx_$corner.lib
        if {$view eq "model"} {
          write_timing_model -library_name crx_$corner -cell_name crx $late
        } else {
          set outputs $check_dir/crx_${corner}_low_capacitance.lib
          write_timing_model -library_name crx_${corner}_early -cell_name crx $outputs

          # The early library is the late one with the output pins of the
          # low-capacitance model, since setup and hold at the inputs need
          # both late and early clocks and are right in the late one.
          set early_pins [liberty_pins $outputs]
          set file [open $late]
          set lines [split [read $file] \n]
          close $file
          set text {}
          set name {}
          set replaced 0
          foreach line $lines {
            if {$name ne {}} {
              append pin_text $line\n
              if {$line ne "    \}"} continue
              if {[string match "*direction : output;*" $pin_text]} {
                set pin_text [dict get $early_pins $name]
                incr replaced
              }
              append text $pin_text
              set name {}
            } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
              set pin_text $line\n
            } else {
              regsub {^library \(crx_\w+\)} $line "library (crx_${corner}_early)" line
              append text $line\n
            }
          }
          if {!$replaced || $replaced != [llength [all_outputs]]} {
            error "$late has $replaced output pins, the block [llength [all_outputs]]"
          }
          set file [open $out_dir/crx_${corner}_early.lib w]
          puts -nonewline $file [string range $text 0 end-1]
          close $file
        }
      }
    }
  }

  sdc {
    # Each mode's SDC with the port budgets resolved. Sign-off's procedure picks
    # the register clock pin nearest the mean arrival at all three corners
    # together, and the hand-off copy names that pin.
    set mode $::env(MODE)
    set_thread_count $threads
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [dict get $cell_libs $corner]
      foreach lib [dict get $sram_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(IN_DB)
    foreach corner $corners {
      without_warnings "read_spef -corner $corner" $out_dir/crx_$corner.spef
    }
    set ::clock_tree_built 1
    set committed [expr {$mode eq "func" ? $func_sdc : "constraints/crx_$mode.sdc"}]
    without_warnings read_sdc $committed

    set file [open $committed]
    set constraints [read $file]
    close $file
    set references {}
    foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $constraints] {
      set options [at_mean_arrival $clock]
      if {![dict exists $options -reference_pin]} {
        error "at_mean_arrival $clock gives no reference pin"
      }
      set pin [get_full_name [dict get $options -reference_pin]]
      dict set references $clock $pin
      set constraints [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $constraints]
    }
    if {[dict size $references] != 2} {
      error "$committed calls at_mean_arrival for [dict keys $references], expected clk and pclk"
    }
    set edits [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $constraints {} constraints]
    incr edits [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
      $constraints {\1} constraints]
    if {$edits != 2 || [string match *at_mean_arrival* $constraints] || [string match *clock_tree_built* $constraints]} {
      error "$committed no longer has the lines that the hand-off copy replaces"
    }
    set header "# Generated by flow/views.tcl from $committed for $::env(IN_DB) (run $::env(RUN)).\n"
    append header "# Port budgets count from the clock arrival at the register clock pin named below,\n"
    append header "# and clocks are propagated through the built tree.\n\n"
    set file [open $out_dir/crx_$mode.sdc w]
    puts -nonewline $file $header$constraints
    close $file
    dict for {clock pin} $references {
      puts "sdc $mode: $clock budgets refer to $pin"
    }
  }

  sdc_check {
    # The hand-off SDC in a plain OpenSTA with the hand-off netlist and SPEF
    set mode $::env(MODE)
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [dict get $cell_libs $corner]
      foreach lib [dict get $sram_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    without_warnings read_verilog $out_dir/crx.v
    without_warnings link_design crx
    foreach corner $corners {
      without_warnings "read_spef -corner $corner" $out_dir/crx_$corner.spef
    }
    without_warnings read_sdc $out_dir/crx_$mode.sdc
    set slacks {}
    foreach corner $corners {
      lappend slacks [format "%s setup %.3f hold %.3f" $corner \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
        [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    }
    puts "PASS sdc $mode: reads with crx.v and every corner's SPEF without a warning; worst slack (ns) [join $slacks {, }]"
  }

  check {
    # Each model in a plain OpenSTA, around the same port context as the full
    # timing it is compared with
    set corner $::env(CORNER)
    set model_dir $::env(MODEL_DIR)
    read_liberty [dict get $cell_libs $corner]
    read_liberty -max $model_dir/crx_$corner.lib
    read_liberty -min $model_dir/crx_${corner}_early.lib
    read_verilog $check_dir/crx_check.v
    link_design crx_check

    set reference {}
    set file [open $check_dir/crx_$corner.figures]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {[lindex $line 0] eq "clock"} {
        create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
        continue
      }
      lassign $line group name kind value
      dict set reference $group $name $kind $value
    }
    close $file
    set_propagated_clock [all_clocks]
    port_context

    set status 0
    set model_figures [port_figures]
    foreach group [dict keys $::port_groups] {
      if {![dict exists $reference $group]} {
        puts "FAIL $corner $group: no figures from full timing"
        set status 1
        continue
      }
      set unread {}
      set misses {}
      set worst {}
      set seen {}
      foreach {model_group name kind model} $model_figures {
        if {$model_group ne $group} continue
        if {![dict exists $reference $group $name $kind]} {
          lappend misses "$name $kind missing from full timing"
          continue
        }
        set full [dict get $reference $group $name $kind]
        dict set seen $name 1
        if {$full eq "unread" && $model eq "none"} {
          dict set unread $name 1
          continue
        }
        if {![string is double -strict $full] || ![string is double -strict $model]} {
          lappend misses "$name $kind full $full model $model"
          continue
        }
        set error [expr {1e3 * ($model - $full)}]
        puts [format "%-12s %-18s %-5s full %8.4f model %8.4f error %+6.1f ps" $group $name $kind $full $model $error]
        if {abs($error) > $tolerance_ps} {
          lappend misses [format "%s %s %+.1f ps" $name $kind $error]
        }
        if {![dict exists $worst $kind] || abs($error) > abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $error $name]
        }
      }
      set ports [llength [dict keys [dict get $reference $group]]]
      foreach name [dict keys [dict get $reference $group]] {
        if {![dict exists $seen $name]} {
          lappend misses "$name missing from the model"
        }
      }
      set summary [lmap {kind item} $worst { format "%s %+.1f ps (%s)" $kind {*}$item }]
      set verdict [expr {[llength $misses] || ![dict size $worst] ? "FAIL" : "PASS"}]
      puts [format "%s %s %s: %d ports (%d unread), worst %s, tolerance %.1f ps" $verdict $corner $group $ports [dict size $unread] \
        [join $summary {, }] $tolerance_ps]
      foreach miss [lrange $misses 0 4] {
        puts "  $miss"
      }
      if {$verdict eq "FAIL"} {
        set status 1
      }
    }
    if {$status} {
      error "crx_$corner.lib in $model_dir differs from full timing"
    }
  }

  fault {
    # A copy of one corner's models with the late arcs of one pin scaled, to
    # show that the check finds a wrong model
    set corner $::env(CORNER)
    set pin $::env(FAULT_PIN)
    set scale $::env(FAULT_SCALE)
    set file [open $out_dir/crx_$corner.lib]
    set lines [split [read $file] \n]
    close $file
    set inside 0
    set scaled 0
    set result {}
    foreach line $lines {
      if {$line eq "    pin(\"$pin\") \{"} {
        set inside 1
      } elseif {$inside && $line eq "    \}"} {
        set inside 0
      }
      if {$inside && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {$scale * [string trim $value]}] }] ,]
        set line $head$numbers$tail
        incr scaled
      }
      lappend result $line
    }
    if {!$scaled} {
      error "crx_$corner.lib has no table under pin $pin"
    }
    file mkdir $out_dir/fault
    set file [open $out_dir/fault/crx_$corner.lib w]
    puts -nonewline $file [join $result \n]
    close $file
    file copy -force $out_dir/crx_${corner}_early.lib $out_dir/fault/
    puts "fault: $scaled tables of pin $pin scaled by $scale in $out_dir/fault/crx_$corner.lib"
  }

  default {
    error "unknown view $view"
  }
}
