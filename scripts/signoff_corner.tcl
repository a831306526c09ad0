# Loads a finished layout at one corner (CORNER) with sign-off's SPEF (SPEF)
# and one mode's SDC (MODE, func by default)
source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The SDC picks its reference register from the wires that are loaded, so it
# comes after the SPEF.
set ::clock_tree_built 1
read_sdc constraints/crx_[expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}].sdc
