include = "signoff/crx.limits.toml"
design = "design.json"

# Equivalence and the decks run long on 27,000 cells and four SRAMs.
patience = 3

# A second build folder can be judged with -D build=FOLDER.
[vars]
build = "build/crx"

[files]
synth = "$build/synth/crx.v"
odb = "$build/finish/crx.odb"
gds = "$build/finish/crx.gds"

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

# power
# The chip joins the TopMetal1 straps from TopMetal2. We feed each strap only
# at its two ends, where the chip's rails along the north and south edges
# meet it, so the drop includes the full half-length of every strap.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
  ["TopMetal1", 39.08, 3.00], ["TopMetal1", 39.08, 533.76],
  ["TopMetal1", 114.68, 3.00], ["TopMetal1", 114.68, 533.76],
  ["TopMetal1", 190.28, 3.00], ["TopMetal1", 190.28, 533.76],
  ["TopMetal1", 265.88, 3.00], ["TopMetal1", 265.88, 533.76],
  ["TopMetal1", 341.48, 3.00], ["TopMetal1", 341.48, 533.76],
  ["TopMetal1", 417.08, 3.00], ["TopMetal1", 417.08, 533.76],
  ["TopMetal1", 492.68, 3.00], ["TopMetal1", 492.68, 533.76],
  ["TopMetal1", 568.28, 3.00], ["TopMetal1", 568.28, 533.76],
  ["TopMetal1", 643.88, 3.00], ["TopMetal1", 643.88, 533.76],
  ["TopMetal1", 719.48, 3.00], ["TopMetal1", 719.48, 533.76],
  ["TopMetal1", 795.08, 3.00], ["TopMetal1", 795.08, 533.76],
  ["TopMetal1", 870.68, 3.00], ["TopMetal1", 870.68, 533.76],
  ["TopMetal1", 946.28, 3.00], ["TopMetal1", 946.28, 533.76],
  ["TopMetal1", 1021.88, 3.00], ["TopMetal1", 1021.88, 533.76],
  ["TopMetal1", 1097.48, 3.00], ["TopMetal1", 1097.48, 533.76],
  ["TopMetal1", 1173.08, 3.00], ["TopMetal1", 1173.08, 533.76],
  ["TopMetal1", 1248.68, 3.00], ["TopMetal1", 1248.68, 533.76],
  ["TopMetal1", 1324.28, 3.00], ["TopMetal1", 1324.28, 533.76],
  ["TopMetal1", 1399.88, 3.00], ["TopMetal1", 1399.88, 533.76],
  ["TopMetal1", 1475.48, 3.00], ["TopMetal1", 1475.48, 533.76],
  ["TopMetal1", 1551.08, 3.00], ["TopMetal1", 1551.08, 533.76],
  ["TopMetal1", 1626.68, 3.00], ["TopMetal1", 1626.68, 533.76],
  ["TopMetal1", 1702.28, 3.00], ["TopMetal1", 1702.28, 533.76],
  ["TopMetal1", 1777.88, 3.00], ["TopMetal1", 1777.88, 533.76],
  ["TopMetal1", 1853.48, 3.00], ["TopMetal1", 1853.48, 533.76],
  ["TopMetal1", 1929.08, 3.00], ["TopMetal1", 1929.08, 533.76],
  ["TopMetal1", 2004.68, 3.00], ["TopMetal1", 2004.68, 533.76],
  ["TopMetal1", 2080.28, 3.00], ["TopMetal1", 2080.28, 533.76],
  ["TopMetal1", 2155.88, 3.00], ["TopMetal1", 2155.88, 533.76],
  ["TopMetal1", 2231.48, 3.00], ["TopMetal1", 2231.48, 533.76],
  ["TopMetal1", 2307.08, 3.00], ["TopMetal1", 2307.08, 533.76],
  ["TopMetal1", 2382.68, 3.00], ["TopMetal1", 2382.68, 533.76],
  ["TopMetal1", 2458.28, 3.00], ["TopMetal1", 2458.28, 533.76],
  ["TopMetal1", 2533.88, 3.00], ["TopMetal1", 2533.88, 533.76],
]
sources.VSS = [
  ["TopMetal1", 30.08, 3.00], ["TopMetal1", 30.08, 533.76],
  ["TopMetal1", 105.68, 3.00], ["TopMetal1", 105.68, 533.76],
  ["TopMetal1", 181.28, 3.00], ["TopMetal1", 181.28, 533.76],
  ["TopMetal1", 256.88, 3.00], ["TopMetal1", 256.88, 533.76],
  ["TopMetal1", 332.48, 3.00], ["TopMetal1", 332.48, 533.76],
  ["TopMetal1", 408.08, 3.00], ["TopMetal1", 408.08, 533.76],
  ["TopMetal1", 483.68, 3.00], ["TopMetal1", 483.68, 533.76],
  ["TopMetal1", 559.28, 3.00], ["TopMetal1", 559.28, 533.76],
  ["TopMetal1", 634.88, 3.00], ["TopMetal1", 634.88, 533.76],
  ["TopMetal1", 710.48, 3.00], ["TopMetal1", 710.48, 533.76],
  ["TopMetal1", 786.08, 3.00], ["TopMetal1", 786.08, 533.76],
  ["TopMetal1", 861.68, 3.00], ["TopMetal1", 861.68, 533.76],
  ["TopMetal1", 937.28, 3.00], ["TopMetal1", 937.28, 533.76],
  ["TopMetal1", 1012.88, 3.00], ["TopMetal1", 1012.88, 533.76],
  ["TopMetal1", 1088.48, 3.00], ["TopMetal1", 1088.48, 533.76],
  ["TopMetal1", 1164.08, 3.00], ["TopMetal1", 1164.08, 533.76],
  ["TopMetal1", 1239.68, 3.00], ["TopMetal1", 1239.68, 533.76],
  ["TopMetal1", 1315.28, 3.00], ["TopMetal1", 1315.28, 533.76],
  ["TopMetal1", 1390.88, 3.00], ["TopMetal1", 1390.88, 533.76],
  ["TopMetal1", 1466.48, 3.00], ["TopMetal1", 1466.48, 533.76],
  ["TopMetal1", 1542.08, 3.00], ["TopMetal1", 1542.08, 533.76],
  ["TopMetal1", 1617.68, 3.00], ["TopMetal1", 1617.68, 533.76],
  ["TopMetal1", 1693.28, 3.00], ["TopMetal1", 1693.28, 533.76],
  ["TopMetal1", 1768.88, 3.00], ["TopMetal1", 1768.88, 533.76],
  ["TopMetal1", 1844.48, 3.00], ["TopMetal1", 1844.48, 533.76],
  ["TopMetal1", 1920.08, 3.00], ["TopMetal1", 1920.08, 533.76],
  ["TopMetal1", 1995.68, 3.00], ["TopMetal1", 1995.68, 533.76],
  ["TopMetal1", 2071.28, 3.00], ["TopMetal1", 2071.28, 533.76],
  ["TopMetal1", 2146.88, 3.00], ["TopMetal1", 2146.88, 533.76],
  ["TopMetal1", 2222.48, 3.00], ["TopMetal1", 2222.48, 533.76],
  ["TopMetal1", 2298.08, 3.00], ["TopMetal1", 2298.08, 533.76],
  ["TopMetal1", 2373.68, 3.00], ["TopMetal1", 2373.68, 533.76],
  ["TopMetal1", 2449.28, 3.00], ["TopMetal1", 2449.28, 533.76],
  ["TopMetal1", 2524.88, 3.00], ["TopMetal1", 2524.88, 533.76],
]
