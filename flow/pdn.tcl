# Power grid
source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_db $::env(IN_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails and TopMetal1 straps, which are the block's supply pins. The
# straps are wide for the chip's TopMetal2 to land on. At 100 mW their static
# drop stays near 1 mV even when fed from one end, well inside 3%.
set strap_width 6.0
set strap_spacing 3.0
set strap_pitch 75.6
set strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring their supplies up as upright Metal4 pins (VDD! and VSS!
# in the periphery, VDDARRAY! and VSS! over the array). Metal5 straps cross
# them all and meet the TopMetal1 straps above.
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set sram_strap_offset 3.0
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
tee -file $out_dir/pdn.rpt {check_power_grid -net VDD}
tee -append -file $out_dir/pdn.rpt {check_power_grid -net VSS}
write_db $out_dir/crx.odb
