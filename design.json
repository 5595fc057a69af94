{
  "top": "brachium",
  "files": [
    "rtl/common/sram_1p_512x64.v",
    "rtl/common/sram_1p_512x32.v",
    "rtl/common/sram_2p_512x32.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/reset_sync.v",
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/corr/corr.v",
    "rtl/corr/acc_out.v",
    "rtl/corr/bin_capture.v",
    "rtl/corr/bist_local.v",
    "rtl/corr/cmac_lane.v",
    "rtl/corr/coef_store.v",
    "rtl/corr/cov_acc.v",
    "rtl/top/brachium.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/cal_seq.v",
    "rtl/top/clk_ctrl.v",
    "rtl/top/dump_buf.v",
    "rtl/top/host_bridge.v",
    "rtl/top/host_bridge_core.v",
    "rtl/top/host_bridge_fab.v",
    "rtl/top/in_stage.v",
    "rtl/top/mbist_ctrl.v",
    "rtl/top/out_merge.v",
    "rtl/top/rst_ctrl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fab_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brachium_tb",
    "files": [
      "model/brachium_model.sv",
      "tb/sram_fault_pkg.sv",
      "tb/brachium_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle",
      "+test=calib +seed=3",
      "+test=host +seed=4",
      "+test=mbist +seed=5",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=sequence +seed=8",
      "+test=mbist_fault +seed=9",
      "+test=test_mode +seed=10",
      "+test=irq +seed=11",
      "+test=irq_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brachium_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brachium/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": 0.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
