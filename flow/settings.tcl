# Settings common to every stage of the crx flow

# kit
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $pdk/sg13g2_sram/lef/$master.lef }]
set sram_slow_libs [lmap master $sram_masters { string cat $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Antenna, fill, decap and sighold cells carry no logic. The plain clock gate
# sg13g2_lgcp_1 has no test enable, and sg13g2_dfrbp_2 has no scan twin.
set dont_use {
  sg13g2_antennanp
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
  sg13g2_IOPad*
}

# macros
set macro_halo 10.0

# repair
# A net longer than this gets repeaters at every repair, so that an adder
# output crossing the east end does not reach the router as one weak wire.
set max_wire_length 250

# routing
# Signals stay on Metal1 to Metal5, and TopMetal2 belongs to the chip. Metal2
# and Metal3 carry most of the pin access, so they keep more space back.
set signal_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
