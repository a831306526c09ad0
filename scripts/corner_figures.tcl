# Port hold and clock slew of a finished layout at one corner, on sign-off's SPEF
source [file dirname [info script]]/signoff_corner.tcl

set groups {
  samples     {from {smp_i[*] smp_q[*] smp_valid}}
  apb_inputs  {from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  symbols     {to {sym_*}}
  actuator    {to {act_cmd[*]}}
  apb_outputs {to {apb_prdata[*] apb_pready apb_pslverr}}
}
foreach {group spec} $groups {
  lassign $spec direction patterns
  set path [lindex [find_timing_paths -$direction [get_ports $patterns] -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    error "no hold path for $group"
  }
  set pin [get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
  set other [get_full_name [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]]
  puts [format "hold %-12s %7.4f ns  %s %s" $group [get_property $path slack] $pin $other]
}

# clock slew
# Trunk buffers are the ones the clock-tree stage names clock_*.
set slews {trunk 0.0 flops 0.0 srams 0.0}
foreach inst [get_cells clock_*] {
  dict set slews trunk [expr {max([dict get $slews trunk], [get_property [get_pins [get_full_name $inst]/A] slew_max_rise])}]
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match sg13g2_*df* $cell] ? "flops" : [string match RM_IHPSG13_* $cell] ? "srams" : ""}]
  if {$kind eq ""} continue
  dict set slews $kind [expr {max([dict get $slews $kind], [get_property $pin slew_max_rise])}]
}
puts [format "slew trunk %.4f ns  flop clock pins %.4f ns  SRAM clock pins %.4f ns" {*}[dict values $slews]]
