# Acquisition engine top level
include = "signoff/acq_engine.limits.toml"
design = "designs/acq_engine.json"
# clk_axi is divided by two from the core clock outside the block, with aligned rising edges
related_clocks = [["clk_core", "clk_axi"]]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "acq_channel"
lef = "build/flow/results/ihp-sg13g2/acq_channel/base/acq_channel.lef"
gds = "build/flow/results/ihp-sg13g2/acq_channel/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/acq_channel/base/acq_channel_slow.lib", typical = "build/flow/results/ihp-sg13g2/acq_channel/base/acq_channel_typ.lib", fast = "build/flow/results/ihp-sg13g2/acq_channel/base/acq_channel_fast.lib" }

# Drivers and loads at the edges, and the scan ports' budgets; the locked entries give the interface budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/acq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_engine_shift.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/acq_engine/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_engine/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_engine/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"
