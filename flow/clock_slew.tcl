# Clock pin slew and slack at the typical corner, for the ECO stage
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(IN_DB)
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set file [open $::env(SLEW_LIST) w]
puts $file [list slack [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $::env(SLEW_TARGET)} {
    puts $file [list pin [get_full_name $pin] $slew]
  }
}
close $file
