# Hand-off views: the abstract LEF, one corner's timing model, or the check of the models
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)
set symbol_load 0.010

# Sign-off times the cells with the platform's copy of the Liberty, and the
# models follow it. The SRAMs have no -40 C view, so -55 C stands in.
set signoff_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

switch $view {
  abstract {
    read_db $::env(IN_DB)
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $out_dir/crx.lef

    # read back into a database of its own
    set check_db [odb::dbDatabase_create]
    odb::read_lef $check_db $tech_lef
    odb::read_lef $check_db $out_dir/crx.lef
    set master [$check_db findMaster crx]
    if {$master eq "NULL"} {
      error "$out_dir/crx.lef holds no macro crx"
    }
    set die [$block getDieArea]
    set scale [expr {double([$check_db getDbuPerMicron]) / [$block getDbUnitsPerMicron]}]
    if {[$master getWidth] != round([$die dx] * $scale) || [$master getHeight] != round([$die dy] * $scale)} {
      error "the macro in $out_dir/crx.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
    }
    set pins [llength [$master getMTerms]]
    set ports [llength [$block getBTerms]]
    if {$pins != $ports} {
      error "the macro in $out_dir/crx.lef has $pins pins, the block $ports ports"
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {$layer ni $obstructed} {
        error "the macro in $out_dir/crx.lef has no obstruction on $layer"
      }
    }
    puts "abstract: $pins pins, obstructions on [join $obstructed {, }]"
  }

  slow - fast - typ {
    set_thread_count $threads
    set corner [dict get $corner_names $view]
    read_liberty $signoff_lib_dir/sg13g2_stdcell_$corner.lib
    foreach master $sram_masters {
      read_liberty $signoff_lib_dir/${master}_[dict get $sram_corner_names $view].lib
    }
    read_db $::env(IN_DB)

    # write_timing_model puts the clock port's driving cell into every arc,
    # so the model is written from the function SDC without set_driving_cell.
    # The output loads go as well. Each output arc starts from the port's
    # arrival, so a set_load here would be counted again by the top.
    # It also leaves out the 5% derates, which the top applies to the block
    # as to any cell.
    set file [open $::env(SDC)]
    set constraints [read $file]
    close $file
    regsub -all -line {^\s*(set_driving_cell|set_timing_derate|set_load) .*$} $constraints {} constraints
    set model_sdc $out_dir/crx_func_$view.model.sdc
    set file [open $model_sdc w]
    puts -nonewline $file $constraints
    close $file
    set ::clock_tree_built 1
    read_sdc $model_sdc

    # The kit's extraction is nominal. The slow and fast views take its
    # capacitance at 1.12 and 0.88 times, as the sign-off corners do.
    set spef_scale [dict get {slow 1.12 fast 0.88 typ 1} $view]
    set file [open $::env(SPEF)]
    set parasitics [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $spef_scale PF" parasitics]} {
      error "$::env(SPEF) has no *C_UNIT 1 PF line to scale"
    }
    set corner_spef $out_dir/crx_$view.spef
    set file [open $corner_spef w]
    puts -nonewline $file $parasitics
    close $file
    unset parasitics
    read_spef $corner_spef
    write_timing_model -library_name crx_$view -cell_name crx $out_dir/crx_$view.lib

    # clock-to-output at the symbol ports, from full timing
    # The symbol ports take the check's load. The SPEF is read again because
    # OpenSTA keeps each net reduced with the port load it was first timed at.
    set_load $symbol_load [get_ports sym_*]
    read_spef $corner_spef
    set file [open $out_dir/crx_$view.clock_to_output w]
    foreach port [get_ports sym_*] {
      set ends [find_timing_paths -path_delay max -to $port]
      if {![llength $ends]} {
        error "no timed path reaches [get_full_name $port]"
      }
      puts $file [format "%s %.4f" [get_full_name $port] [expr {1e9 * [[lindex $ends 0] data_arrival_time]}]]
    }
    close $file
  }

  check {
    # The model in a bare OpenSTA, clocked ideally, against the full timing
    # of its corner. Its tables are one-dimensional in load, so the symbol
    # ports' 10 fF falls between two points and 5 ps is allowed.
    set tolerance 0.005
    set corner $::env(CORNER)
    read_liberty $out_dir/crx_$corner.lib
    set file [open $out_dir/crx_$corner.clock_to_output]
    set reference [read $file]
    close $file
    if {![dict size $reference]} {
      error "no clock-to-output from full timing at $corner"
    }

    # wrapper with the clock and the symbol ports, buses whole
    set widths {}
    dict for {name _} $reference {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {[dict exists $widths $bus] ? max($bit + 1, [dict get $widths $bus]) : $bit + 1}]
      } else {
        dict set widths $name 0
      }
    }
    set wrapper $out_dir/check_$corner.v
    set file [open $wrapper w]
    puts $file "module check_$corner (clk, [join [dict keys $widths] {, }]);"
    puts $file "  input clk;"
    dict for {name width} $widths {
      puts $file [expr {$width ? "  output \[[expr {$width - 1}]:0\] $name;" : "  output $name;"}]
    }
    set connections [lmap name [concat clk [dict keys $widths]] { format ".%s(%s)" $name $name }]
    puts $file "  crx block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design check_$corner

    # The arcs start at the block's clock pin and hold its tree, which an
    # ideal clock would take out again.
    create_clock -name clk -period 7.407 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load $symbol_load [get_ports sym_*]
    set_output_delay 0 -clock clk [get_ports sym_*]

    set worst 0
    dict for {name full} $reference {
      set ends [find_timing_paths -path_delay max -to [get_ports $name]]
      if {![llength $ends]} {
        error "crx_$corner.lib gives no path from clk to $name"
      }
      set model [expr {1e9 * [[lindex $ends 0] data_arrival_time]}]
      puts [format "%-18s full %.4f model %.4f" $name $full $model]
      if {abs($model - $full) >= abs($worst)} {
        set worst [expr {$model - $full}]
        set worst_line [format "%s full %.4f ns, model %.4f ns" $name $full $model]
      }
    }
    set verdict [expr {abs($worst) <= $tolerance ? "PASS" : "FAIL"}]
    puts [format "%s %s: %d symbol ports, worst %s (%+.1f ps)" $verdict $corner [dict size $reference] \
      $worst_line [expr {1e3 * $worst}]]
    if {$verdict eq "FAIL"} {
      error "crx_$corner.lib differs from full timing by more than [expr {1e3 * $tolerance}] ps"
    }
  }

  default {
    error "unknown view $view"
  }
}
