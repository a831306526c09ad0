# Settings of the compact layout and the 150 MHz speed grade, on top of the base's
source [file dirname [info script]]/../settings.tcl

set derivative [expr {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne "" ? $::env(DERIVATIVE) : "compact"}]
if {$derivative ni {compact crx_150}} {
  error "unknown derivative $derivative"
}

# outline
# The compact die is 5:1 on the site grid, and the speed grade keeps revision
# 1's die. COMPACT_OUTLINE gives a trial outline as die width and height in um.
set compact_outline [dict get {compact {2452.80 490.56} crx_150 {2661.60 532.32}} $derivative]
if {[info exists ::env(COMPACT_OUTLINE)] && $::env(COMPACT_OUTLINE) ne ""} {
  set compact_outline $::env(COMPACT_OUTLINE)
}
lassign $compact_outline die_urx die_ury

# placement
# The target density is the padded cells' share of the rows plus the margin
# that the base's 0.62 left over its own share (0.55).
set place_padding 1
set place_density_margin 0.07

# floorplan check
# The start utilization is the chosen outline's, the synthesized cells and
# SRAMs over the core. The density bound holds in each region on its own.
set compact_start_utilization [dict get {compact 0.627 crx_150 0.53} $derivative]
set compact_region_density 0.72
