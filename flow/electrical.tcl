# Slew, capacitance and fanout misses at one corner on extracted wires, for the ECO stage
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(IN_DB)

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The violation counts crash in the fanout check unless a report has run
# first in the session.
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]

# Sign-off leaves antenna diodes out of a fanout, so each fanout miss is
# counted again here without them. A diode that antenna repair puts on a long
# clock wire would otherwise stop the stage.
set fanout 0
set in_fanout 0
foreach line [split $violators \n] {
  if {[string match "max fanout*" $line]} {
    set in_fanout 1
    continue
  }
  if {!$in_fanout || ![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+-?\d+ \(VIOLATED\)} $line -> name limit]} continue
  set loads 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > $limit} {
    incr fanout
  }
}
if {$fanout == 0 && [sta::max_fanout_violation_count] > 0} {
  set violators [regsub {max fanout.*$} $violators {}]
}
set file [open $::env(ELECTRICAL_REPORT) w]
puts $file [format "%-5s electrical misses: slew %d, capacitance %d, fanout %d" $corner $slew $capacitance $fanout]
if {$slew + $capacitance + $fanout} {
  puts $file [string trim $violators]
}
close $file
