# Checks that make flow-ci fail: unconstrained endpoints, SDC warnings (in
# load.tcl), illegal macros and unconnected supplies
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set failures {}

# constraints
tee -quiet -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [string trim $setup_messages]"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid at $x $y"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {tee -quiet -variable placement_messages {check_placement -verbose}} message]} {
  lappend failures "check_placement: $message"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq {NULL}} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable grid_messages [list check_power_grid -net $net]} message]} {
    lappend failures "check_power_grid $net: $message"
  } elseif {[regexp {WARNING|ERROR} $grid_messages]} {
    lappend failures "check_power_grid $net: [string trim $grid_messages]"
  }
}

if {[llength $failures]} {
  puts "FLOW CI FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "FLOW CI PASS: constraints, macros and supplies"
