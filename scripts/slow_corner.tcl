# Loads a crx database at the slow corner in function mode, with the best parasitics it has
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads
set database $::env(ODB)
read_db $database
set block [ord::get_db_block]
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
read_sdc constraints/crx_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics
# Sign-off's slow SPEF is preferred when it is newer than the database. A
# routed database is otherwise extracted with the kit's maximum RC rules.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set signoff_spef build/signoff/crx/parasitics/slow_1p08V_125C.spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set signoff_spef $::env(SPEF)
  if {![file exists $signoff_spef]} {
    error "no SPEF $signoff_spef"
  }
}
if {[file exists $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $database]} {
  read_spef $signoff_spef
  set parasitics "SPEF $signoff_spef"
} elseif {$routed} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted, maximum RC"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "database $database, clock tree [expr {$clock_tree_built ? "built" : "not built"}], parasitics $parasitics"
