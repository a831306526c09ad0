# Flow slack of every scene against sign-off's, on sign-off's SPEF and on the flow's own extraction
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
set out_dir $::env(OUT_DIR)
set signoff_out $::env(SIGNOFF_OUT)
file mkdir $out_dir

# sign-off's figures
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set signoff [dict create]
foreach scene $::crx_scenes {
  lassign [split $scene _] mode corner
  set file [open $signoff_out/timing/$mode/[dict get $corner_names $corner]/sta.tsv]
  foreach line [split [read $file] \n] {
    lassign [split $line \t] kind side slack
    if {$kind eq "worst"} {
      dict set signoff $scene $side $slack
    }
  }
  close $file
}

proc check_table {title} {
  set lines [list "== $title" [format "%-6s %-5s %10s %10s %7s   %10s %10s %7s" mode corner \
    "setup" "sign-off" "gap ps" "hold" "sign-off" "gap ps"]]
  set worst_gap 0.0
  foreach scene $::crx_scenes {
    lassign [split $scene _] mode corner
    set row [list $mode $corner]
    foreach side {max min} {
      set flow [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
      set reference [dict get $::signoff $scene $side]
      set gap [expr {1e3 * ($flow - $reference)}]
      set gap [expr {abs($gap) < 0.05 ? 0.0 : $gap}]
      set worst_gap [expr {max($worst_gap, abs($gap))}]
      lappend row $flow $reference $gap
    }
    lappend lines [format "%-6s %-5s %10.4f %10.4f %7.1f   %10.4f %10.4f %7.1f" {*}$row]
  }
  lappend lines [format "largest gap %.1f ps" $worst_gap]
  puts [join $lines \n]
  set ::largest_gap [expr {max($::largest_gap, $worst_gap)}]
  return $lines
}
set largest_gap 0.0

# sign-off's own extraction
set table [list "database $::env(IN_DB)" "sign-off $signoff_out" ""]
dict for {corner name} $corner_names {
  foreach scene [crx_corner_scenes $corner] {
    read_spef -corner $scene $signoff_out/parasitics/$name.spef
  }
}
crx_read_sdc
lappend table {*}[check_table "sign-off's SPEF, $signoff_out/parasitics/CORNER.spef"] ""

# the flow's extraction, as the ECO and finish stages make it
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/crx.spef
crx_read_spef $out_dir/crx.spef
set scales [join [lmap {corner scale} $::crx_wire_scales { string cat "$corner $scale" }] ", "]
lappend table {*}[check_table "flow's extraction $out_dir/crx.spef, capacitance scaled $scales"]

# Both agree with sign-off within 10 ps in every mode and corner, or the check fails.
set verdict [expr {$largest_gap <= 10.0 ? "PASS" : "FAIL"}]
lappend table "" [format "%s scenes-check: largest gap %.1f ps (at most 10)" $verdict $largest_gap]
set file [open $out_dir/scenes_check.txt w]
puts $file [join $table \n]
close $file
if {$verdict ne "PASS"} {
  error "the flow's slack is more than 10 ps from sign-off's, see $out_dir/scenes_check.txt"
}
