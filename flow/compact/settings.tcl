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

# Placement repair strings long buffer chains on the speed grade's timing loop.
set remove_rebuffer_chains [dict get {compact 0 crx_150 1} $derivative]

# loop regions
# Each entry is a name, a box in um, and the register and clock-gate name
# patterns that it takes and leaves out. The speed grade places the carrier's
# stages 7 and 8, the timing loop and the NCO at the centre of the lane bank,
# and the command stage between them and the act_cmd pins.
set loop_regions [dict get {
  compact {}
  crx_150 {
    loops {1780 110 2100 420} {u_carrier.* u_timing.*}
      {u_carrier.product* u_carrier.at_* u_carrier.u_gate_9* u_carrier.trace_* u_timing.trace_* u_timing.ted_error_6*}
    command {2300 196 2420 336} {act_cmd* u_carrier.at_high* u_carrier.at_low* u_carrier.u_gate_9*} {}
  }
} $derivative]

# floorplan check
# The start utilization is the chosen outline's, the synthesized cells and
# SRAMs over the core. The density bound holds in each region on its own.
set compact_start_utilization [dict get {compact 0.627 crx_150 0.53} $derivative]
set compact_region_density 0.72

# The command stage's logic lies along the hop from stage 8 to the act_cmd
# pins, so only its registers are held to its region.
set loop_region_margin 100
set loop_region_share {loops 0.75 command 0.0}
