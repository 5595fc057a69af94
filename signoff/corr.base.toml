# Brachium-2SB correction partition: what both speed grades share. The
# configurations corr.toml (120 MHz) and corr-140.toml (140 MHz) include it
# with their own limits and read the same build.
design = "designs/corr.json"

# the power window, from the file that power_case names
include = "$power_case"

[files]
synth = "build/corr/synth.v"
def = "build/corr/final.def"
gds = "build/corr/final.gds"

# scan shift: half the scan period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [-0.05, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the partition inside the top, in the gating bench's runs: gaps of 1, 2
# and 7 cycles between bins in every pass type, each pass's memory accesses
# counted against the plan
[[extra_bench]]
top = "brachium_gating_tb"
files = ["rtl/common/sync_2ff.v", "rtl/common/reset_sync.v", "rtl/common/clock_gate.v", "rtl/common/clock_mux.v",
         "rtl/top/brachium.v", "rtl/top/ahb_slave.v", "rtl/top/cal_seq.v", "rtl/top/clk_ctrl.v", "rtl/top/dump_buf.v",
         "rtl/top/host_bridge.v", "rtl/top/host_bridge_core.v", "rtl/top/host_bridge_fab.v", "rtl/top/in_stage.v",
         "rtl/top/mbist_ctrl.v", "rtl/top/out_merge.v", "rtl/top/rst_ctrl.v",
         "model/brachium_model.sv", "tb/sram_fault_pkg.sv", "tests/brachium_gating_tb.sv"]
plusargs = ["+test=gaps +seed=11"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "$power_run $power_plusargs"
