# Settings of the compact layout, on top of the base's
source [file dirname [info script]]/../settings.tcl

# outline
# The die is 5:1 on the site grid. COMPACT_OUTLINE gives a trial outline as
# die width and height in um.
set compact_outline {2452.80 490.56}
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
set compact_start_utilization 0.627
set compact_region_density 0.72
