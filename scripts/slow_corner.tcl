# Loads a crx database at the slow corner in function mode, timed as sign-off times it
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set database $::env(ODB)
read_db $database
set block [ord::get_db_block]

# kit Liberty, as sign-off reads it
read_liberty $slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}

# A built tree leaves no register clock net with more than a leaf cluster
# of sinks, while before it the gated clocks reach hundreds of registers.
set largest_clock_net 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set sinks [llength [$net getITerms]]
  if {$sinks > $largest_clock_net} {
    set largest_clock_net $sinks
  }
}
set clock_tree_built [expr {$largest_clock_net > 0 && $largest_clock_net <= 32}]
set ::clock_tree_built $clock_tree_built
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/crx_func.sdc"}]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq ""} {
  if {$routed} {
    error "$database is routed, and no slow-corner SPEF was given"
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {![file exists $spef]} {
    error "no SPEF $spef"
  }
  tee -quiet -variable messages [list read_spef $spef]

  # A SPEF of another build names nets and pins that this database lacks or
  # connects otherwise (STA-1650, STA-1651), and leaves new nets unannotated.
  set mismatches [regexp -all -line {^\[WARNING} $messages]
  if {$mismatches} {
    puts [join [lrange [split $messages \n] 0 9] \n]
    error "$spef does not belong to $database: $mismatches warnings on reading it"
  }
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers.*Found (\d+) partially} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  if {$partial} {
    error "$spef does not belong to $database: $partial nets partially annotated"
  }

  # Unread inputs and the open outputs of spare cells drive nothing and have
  # no SPEF entry.
  set missing {}
  set listing 0
  foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
      set listing [string match "* unannotated drivers*" $line]
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set driver [string map {\\ {}} [string trim $line]]
    set port [$block findBTerm $driver]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} continue
    if {[regexp {^(.*)/([^/]+)$} $driver -> instance_name pin_name]} {
      set instance [$block findInst $instance_name]
      set output [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
      if {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} continue
    }
    lappend missing $driver
  }
  if {[llength $missing]} {
    error "$spef does not belong to $database: [llength $missing] loaded nets unannotated,\
      such as [lrange $missing 0 4]"
  }
  set parasitics "SPEF $spef"
}
puts "database $database, clock tree [expr {$clock_tree_built ? "built" : "not built"}], parasitics $parasitics"
