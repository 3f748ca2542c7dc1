# Acquisition engine top level with revision 1.2 made in metal only on the kit-ECO database, with the partition's
# ECO views
include = "signoff/acq_engine.limits.toml"
design = "designs/acq_engine_fix.json"
# clk_axi is divided by two from the core clock outside the block, with aligned rising edges
related_clocks = [["clk_core", "clk_axi"]]

# The routed database judged; -D layout=FOLDER judges another build of the same netlist
[vars]
layout = "build/flow/results/ihp-sg13g2/acq_engine/fix"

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
lef = "build/flow/results/ihp-sg13g2/acq_channel/eco/acq_channel.lef"
gds = "build/flow/results/ihp-sg13g2/acq_channel/eco/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/acq_channel/eco/acq_channel_slow.lib", typical = "build/flow/results/ihp-sg13g2/acq_channel/eco/acq_channel_typ.lib", fast = "build/flow/results/ihp-sg13g2/acq_channel/eco/acq_channel_fast.lib" }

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

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the byte offset selects nothing"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the slave grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["axi_wstrb[3]"]
reason = "no plain register has bits 31 to 24, and commands take the whole word whatever the strobes"

# Crossings into the core clock
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_fe_n"]
modes = ["shift"]
reason = "test mode bypasses every reset synchroniser so that the tester drives the registers' resets from the pins, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage",
  "u_core_axi_reset_sync.first_stage", "u_core_axi_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset asserts at once and is released through the two-stage synchroniser u_core_reset_sync on clk_core, and through u_core_axi_reset_sync on the AXI clock, whose output refuses core-side accesses from the reset's assertion"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_chan_l1c_data.rst_core_n", "u_chan_l1c_pilot.rst_core_n", "u_chan_l5_i.rst_core_n", "u_chan_l5_q.rst_core_n"]
modes = ["func"]
reason = "each partition releases the core reset through its own two-stage synchroniser, which the partition's own sign-off lists as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset_sync.first_stage", "u_axi_reset_sync.second_stage"]
modes = ["func"]
reason = "the AXI reset asserts at once and is released through the two-stage synchroniser u_axi_reset_sync on the AXI clock"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n", "rst_core_n"]
to = ["u_sample_path.u_fifo.u_write_reset.first_stage", "u_sample_path.u_fifo.u_write_reset.second_stage"]
modes = ["func"]
reason = "either raw reset clears the FIFO's write side, which releases through its own synchroniser on clk_fe, so both pointers restart together and raw sample 0 follows the later release"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fe_n"]
to = ["u_sample_path.u_fifo.u_fe_running_sync.first_stage"]
modes = ["func"]
reason = "the front-end reset is sampled as a level on clk_core, so that the core side flushes its read pointer while the write side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_path.u_fifo.write_gray", "u_sample_path.u_fifo.write_pointer[3]"]
reason = "the FIFO's write pointer crosses in Gray code, one bit changing a write; its top bit equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_sample_path.u_fifo.memory"]
to = ["u_sample_path.u_fifo.sample_data"]
reason = "a FIFO entry is read only once the synchronised Gray write pointer shows it written, and it is not written again for seven more entries"

# Equivalence proves the change against the patched RTL's synthesis
[files]
synth = "build/flow/results/ihp-sg13g2/acq_engine/fix/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Kit update: Metal2 to Metal5 capacitance 12% higher in the extraction rules. The rules are nominal
# like the kit's, and keep its file name, so the slow and fast corners get the usual RC spread on them.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# Metal only: the same cells in the same places as the kit-ECO database, and the tree as it was
[frozen]
start = "build/flow/results/ihp-sg13g2/acq_engine/eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

# The design's bench holds its twelve runs, so the expansion at the code's end runs here
[[extra_bench]]
top = "acq_engine_tb"
files = ["build/fix/src/tb/acq_engine_tb.sv"]
plusargs = ["+case=expansion_end +fe_period_ns=19.7"]

# Code that no input reaches
[[coverage.exclude]]
module = "acq_axi_slave"
text = ["default: begin"]
reason = "the state register holds seven states in three bits and resets to IDLE, so no input leads to the eighth code"

[[coverage.exclude]]
module = "acq_pass_control"
text = ["else if (block_pass != 3'd7)"]
reason = "a block has at most seven passes (BLOCK 1 to 7, refused otherwise, and every dwell opens a block), so block_pass is at most 6 at a pass start and the hold at 7 is never taken"

[[coverage.exclude]]
module = "acq_scheduler"
text = ["if (lockstep_fault)"]
reason = "the four partitions leave reset together and run one fixed schedule from the shared pass_start in every mode, so their pass_done pulses always come together inside a running pass; only a hardware fault sets the flag"

[[coverage.exclude]]
module = "acq_surface"
text = ["sum_valid & sum_clipped"]
reason = "the transform scaling bounds a lag value to about 4,000 in magnitude (a window of 1,024 wiped samples of at most 176 against 512 replica samples of 1,024, scaled by 2^-15), so seven passes give at most 28,000, a partition energy at most 8.0e8 and the four-way sum about 3.2e9, below 2^32 - 1; the results unit bench in tests/unit/results clips sums in a first and in a later block"

[[coverage.exclude]]
module = "acq_results"
text = ["sum_valid && sum_clipped"]
reason = "no sum clips in the engine (the bound is given for acq_surface above), so the dwell's clip flag is never set at this level; the results unit bench in tests/unit/results sets it on clipped sums in first and later blocks"
