include = "signoff/crx_eco1.limits.toml"
design = "build/crx_eco1/src/design.json"

# Equivalence and the decks run long on 27,000 cells and four SRAMs.
patience = 3

# Revision 1 is built in a folder of its own from the base's finished
# database. Its synthesized netlist is the patched RTL's.
[vars]
base = "build/crx"
build = "build/crx_eco1"

[files]
synth = "$build/synth/crx.v"
odb = "$build/finish/crx.odb"
gds = "$build/finish/crx.gds"

# metal revision 1
# The base layers, the clock tree, every pin and the TopMetal1 straps stay as
# release 1.2 left them. Only spare cells are joined, and wires change on
# Metal1 to Metal5 and Via1 to Via4 alone.
[frozen]
start = "$base/finish/crx.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "metal revision 1 joins spare cells on the release 1.2 layout, with new wires on Metal1 to Metal5 and Via1 to Via4 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The CAR_LIMITS flags without their reset, in the patched copy
[[fault]]
patch = "eco/car_limits_no_reset.patch"
fails = "bench"

# corners
# Sign-off times the cells with the kit's current Liberty, which the flow, the
# project's scripts and the hand-off models read too.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg"]
to = ["u_apb.u_request_sync.first_stage_reg", "u_apb.u_acknowledge_sync.first_stage_reg"]
reason = "four-phase handshake, each level through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_address", "u_apb.access_write", "u_apb.access_write_data"]
reason = "loaded in pclk only when a request starts and held until the acknowledge returns, so clk reads them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data_hold", "u_apb.error_hold"]
reason = "loaded in clk only while the acknowledge is low, so pclk reads them once the synchronized acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.*"]
modes = ["func"]
reason = "rst_n asserts asynchronously in clk only and is released through a two-stage synchronizer there"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_presetn_sync.*"]
modes = ["func"]
reason = "presetn asserts asynchronously in pclk only and is released through a two-stage synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_reset_cross.flag_reg", "u_apb.u_bridge_reset_cross.flag_reg"]
to = ["u_apb.u_core_reset_cross.u_dest_sync.first_stage_reg", "u_apb.u_bridge_reset_cross.u_dest_sync.first_stage_reg"]
reason = "each domain's reset sets a flag in that domain, which the other half of the bridge samples through two stages and uses as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_reset_cross.u_dest_sync.second_stage_reg", "u_apb.u_bridge_reset_cross.u_dest_sync.second_stage_reg"]
to = ["u_apb.u_core_reset_cross.u_acknowledge_sync.first_stage_reg", "u_apb.u_bridge_reset_cross.u_acknowledge_sync.first_stage_reg"]
reason = "the other half's view of the flag returns through two stages and clears the flag once it has been seen"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement; function mode holds both test controls at 0"

# unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge starts a transfer in its setup phase, so PENABLE is not needed, only word addresses are decoded, and no register field lies above bit 27"

# Power on the workload, at most 50.0 mW since release 1.1, 20% below the
# 62.57 mW of release 1.0. The SRAMs read zero in the kit's Liberty, so this
# figure leaves their access energy out.
[[goal]]
figure = "power_mw"
max = 50.0

# power
# The chip joins the TopMetal1 straps from TopMetal2. We feed each strap only
# at its two ends, where the chip's rails along the north and south edges
# meet it, so the drop includes the full half-length of every strap.
[power]
workload = "test=workload"
mode = "func"
# begin: generated by scripts/power_sources.sh --write
sources.VDD = [
  ["TopMetal1", 39.08, 3.00], ["TopMetal1", 39.08, 529.32],
  ["TopMetal1", 114.68, 3.00], ["TopMetal1", 114.68, 529.32],
  ["TopMetal1", 190.28, 3.00], ["TopMetal1", 190.28, 529.32],
  ["TopMetal1", 265.88, 3.00], ["TopMetal1", 265.88, 529.32],
  ["TopMetal1", 341.48, 3.00], ["TopMetal1", 341.48, 529.32],
  ["TopMetal1", 417.08, 3.00], ["TopMetal1", 417.08, 529.32],
  ["TopMetal1", 492.68, 3.00], ["TopMetal1", 492.68, 529.32],
  ["TopMetal1", 568.28, 3.00], ["TopMetal1", 568.28, 529.32],
  ["TopMetal1", 643.88, 3.00], ["TopMetal1", 643.88, 529.32],
  ["TopMetal1", 719.48, 3.00], ["TopMetal1", 719.48, 529.32],
  ["TopMetal1", 795.08, 3.00], ["TopMetal1", 795.08, 529.32],
  ["TopMetal1", 870.68, 3.00], ["TopMetal1", 870.68, 529.32],
  ["TopMetal1", 946.28, 3.00], ["TopMetal1", 946.28, 529.32],
  ["TopMetal1", 1021.88, 3.00], ["TopMetal1", 1021.88, 529.32],
  ["TopMetal1", 1097.48, 3.00], ["TopMetal1", 1097.48, 529.32],
  ["TopMetal1", 1173.08, 3.00], ["TopMetal1", 1173.08, 529.32],
  ["TopMetal1", 1248.68, 3.00], ["TopMetal1", 1248.68, 529.32],
  ["TopMetal1", 1324.28, 3.00], ["TopMetal1", 1324.28, 529.32],
  ["TopMetal1", 1399.88, 3.00], ["TopMetal1", 1399.88, 529.32],
  ["TopMetal1", 1475.48, 3.00], ["TopMetal1", 1475.48, 529.32],
  ["TopMetal1", 1551.08, 3.00], ["TopMetal1", 1551.08, 529.32],
  ["TopMetal1", 1626.68, 3.00], ["TopMetal1", 1626.68, 529.32],
  ["TopMetal1", 1702.28, 3.00], ["TopMetal1", 1702.28, 529.32],
  ["TopMetal1", 1777.88, 3.00], ["TopMetal1", 1777.88, 529.32],
  ["TopMetal1", 1853.48, 3.00], ["TopMetal1", 1853.48, 529.32],
  ["TopMetal1", 1929.08, 3.00], ["TopMetal1", 1929.08, 529.32],
  ["TopMetal1", 2004.68, 3.00], ["TopMetal1", 2004.68, 529.32],
  ["TopMetal1", 2080.28, 3.00], ["TopMetal1", 2080.28, 529.32],
  ["TopMetal1", 2155.88, 3.00], ["TopMetal1", 2155.88, 529.32],
  ["TopMetal1", 2231.48, 3.00], ["TopMetal1", 2231.48, 529.32],
  ["TopMetal1", 2307.08, 3.00], ["TopMetal1", 2307.08, 529.32],
  ["TopMetal1", 2382.68, 3.00], ["TopMetal1", 2382.68, 529.32],
  ["TopMetal1", 2458.28, 3.00], ["TopMetal1", 2458.28, 529.32],
  ["TopMetal1", 2533.88, 3.00], ["TopMetal1", 2533.88, 529.32],
  ["TopMetal1", 2609.48, 3.00], ["TopMetal1", 2609.48, 529.32],
]
sources.VSS = [
  ["TopMetal1", 30.08, 3.00], ["TopMetal1", 30.08, 529.32],
  ["TopMetal1", 105.68, 3.00], ["TopMetal1", 105.68, 529.32],
  ["TopMetal1", 181.28, 3.00], ["TopMetal1", 181.28, 529.32],
  ["TopMetal1", 256.88, 3.00], ["TopMetal1", 256.88, 529.32],
  ["TopMetal1", 332.48, 3.00], ["TopMetal1", 332.48, 529.32],
  ["TopMetal1", 408.08, 3.00], ["TopMetal1", 408.08, 529.32],
  ["TopMetal1", 483.68, 3.00], ["TopMetal1", 483.68, 529.32],
  ["TopMetal1", 559.28, 3.00], ["TopMetal1", 559.28, 529.32],
  ["TopMetal1", 634.88, 3.00], ["TopMetal1", 634.88, 529.32],
  ["TopMetal1", 710.48, 3.00], ["TopMetal1", 710.48, 529.32],
  ["TopMetal1", 786.08, 3.00], ["TopMetal1", 786.08, 529.32],
  ["TopMetal1", 861.68, 3.00], ["TopMetal1", 861.68, 529.32],
  ["TopMetal1", 937.28, 3.00], ["TopMetal1", 937.28, 529.32],
  ["TopMetal1", 1012.88, 3.00], ["TopMetal1", 1012.88, 529.32],
  ["TopMetal1", 1088.48, 3.00], ["TopMetal1", 1088.48, 529.32],
  ["TopMetal1", 1164.08, 3.00], ["TopMetal1", 1164.08, 529.32],
  ["TopMetal1", 1239.68, 3.00], ["TopMetal1", 1239.68, 529.32],
  ["TopMetal1", 1315.28, 3.00], ["TopMetal1", 1315.28, 529.32],
  ["TopMetal1", 1390.88, 3.00], ["TopMetal1", 1390.88, 529.32],
  ["TopMetal1", 1466.48, 3.00], ["TopMetal1", 1466.48, 529.32],
  ["TopMetal1", 1542.08, 3.00], ["TopMetal1", 1542.08, 529.32],
  ["TopMetal1", 1617.68, 3.00], ["TopMetal1", 1617.68, 529.32],
  ["TopMetal1", 1693.28, 3.00], ["TopMetal1", 1693.28, 529.32],
  ["TopMetal1", 1768.88, 3.00], ["TopMetal1", 1768.88, 529.32],
  ["TopMetal1", 1844.48, 3.00], ["TopMetal1", 1844.48, 529.32],
  ["TopMetal1", 1920.08, 3.00], ["TopMetal1", 1920.08, 529.32],
  ["TopMetal1", 1995.68, 3.00], ["TopMetal1", 1995.68, 529.32],
  ["TopMetal1", 2071.28, 3.00], ["TopMetal1", 2071.28, 529.32],
  ["TopMetal1", 2146.88, 3.00], ["TopMetal1", 2146.88, 529.32],
  ["TopMetal1", 2222.48, 3.00], ["TopMetal1", 2222.48, 529.32],
  ["TopMetal1", 2298.08, 3.00], ["TopMetal1", 2298.08, 529.32],
  ["TopMetal1", 2373.68, 3.00], ["TopMetal1", 2373.68, 529.32],
  ["TopMetal1", 2449.28, 3.00], ["TopMetal1", 2449.28, 529.32],
  ["TopMetal1", 2524.88, 3.00], ["TopMetal1", 2524.88, 529.32],
  ["TopMetal1", 2600.48, 3.00], ["TopMetal1", 2600.48, 529.32],
]
# end: generated
