# ports that the specification leaves to the block: scan, test controls,
# clocks and resets; in shift every port gets half the scan period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every transfer alike: burst type and protection carry nothing it uses, and htrans[0] only tells SEQ from NONSEQ"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[inserted]]
hold = { "clockgate*/SCE" = 0 }
stage = "synthesis"
reason = "the clock gates that synthesis infers for the top's registers get test_mode on their test enable after synthesis; in test mode they pass every edge, which the RTL does not describe"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in the core domain, and through another in the fabric domain for the host bridge's request toggle and the ready level that lets it move"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.ctrl", "u_cal_seq.cal_active", "u_cal_seq.dump_busy", "u_cal_seq.dump_full", "u_cal_seq.overrun", "u_cal_seq.step_pending", "u_host_bridge.u_core.ack_toggle", "u_host_bridge.u_core.core_ready", "u_host_bridge.u_core.resp_err", "u_host_bridge.u_fab.req_toggle", "u_in_stage.empty", "u_in_stage.seq_err", "u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.fail"]
reason = "control and status levels, the bridge's handshake toggles and the core half's error flag, each held in its own domain and taken through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.u_core.resp_rdata"]
to = ["u_host_bridge.u_fab.resp_rdata"]
reason = "the core half's read data, which no reset changes, held until the fabric half takes it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.u_fab.req_write", "u_host_bridge.u_fab.req_addr", "u_host_bridge.u_fab.req_kind", "u_host_bridge.u_fab.req_wdata"]
reason = "the fabric half's request, loaded a fabric cycle before the request toggle moves and only once the core half has answered the last request, and held until it answers this one through either reset; the core half uses it only after the synchronized request toggle"

[power]
workload = "$power_run $power_plusargs"
