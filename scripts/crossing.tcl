# Length of the stage-5 to stage-6 crossing: register pairs from the interpolator bank into timing and carrier recovery
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The registers that feed a register's D pin, back through logic only
proc sources {inst} {
  set found {}
  set seen [dict create]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_register $driver]} {
        lappend found $driver
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set worst {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(timing|carrier)\.} [$inst getName]] || ![is_register $inst]} continue
  lassign [$inst getLocation] x y
  foreach source [sources $inst] {
    if {![string match u_interp_bank.* [$source getName]]} continue
    lassign [$source getLocation] source_x source_y
    set length [expr {double(abs($x - $source_x) + abs($y - $source_y)) / $dbu}]
    lappend lengths $length
    if {$worst eq {} || $length > [lindex $worst 0]} {
      set worst [list $length [$source getName] [$inst getName]]
    }
  }
}
if {![llength $lengths]} {
  error "no register pair from u_interp_bank into u_timing or u_carrier"
}
set lengths [lsort -real $lengths]
set count [llength $lengths]
puts [format "crossing: %d register pairs, mean %.0f um, 90th percentile %.0f um, longest %.0f um (%s -> %s), database %s" \
  $count [expr {[tcl::mathop::+ {*}$lengths] / $count}] [lindex $lengths [expr {int(0.9 * $count)}]] {*}$worst $::env(ODB)]
