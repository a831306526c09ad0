# Shift-mode hold of metal revision 1's new chain links at one corner, on
# sign-off's SPEF, with the flops on each side of every used spare flop
set ::env(MODE) shift
source [file dirname [info script]]/../scripts/signoff_corner.tcl
set block [ord::get_db_block]

# used spares and the flops that their Q feeds on the chain
set links 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set tie [[[$inst findITerm RESET_B] getNet] getName]
  if {[string match spare_* $tie]} continue
  set name [$inst getName]
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next [[$iterm getInst] getName]
    }
  }
  if {$next eq {}} {
    error "$name feeds no scan input"
  }
  foreach pin [list $name/SCD $next/SCD] {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0]
    if {$path eq ""} {
      error "no hold path to $pin"
    }
    puts [format "link %-48s from %-40s hold %7.4f ns" [string map {\\ {}} $pin] \
      [string map {\\ {}} [get_full_name [get_property $path startpoint]]] [get_property $path slack]]
    incr links
  }
}
if {$links == 0} {
  error "no used spare flop in $::env(ODB)"
}
