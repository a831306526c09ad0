# Loads a stage's database with its timing setup
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(IN_DB)
read_liberty $slow_lib
foreach lib $sram_slow_libs {
  read_liberty $lib
}

# Every SDC warning stops the stage, since it means a name that matches nothing.
# The scan controls stay free here, so that repair buffers their nets.
set ::scan_free 1
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  puts $sdc_messages
  error "the SDC $::env(SDC) reads with warnings"
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use [get_lib_cells -quiet $dont_use]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
