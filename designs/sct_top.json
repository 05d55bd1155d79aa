{
  "top": "sct_top",
  "files": [
    "rtl/sct_pkg.sv",
    "rtl/sct_ahb_slave.sv",
    "rtl/sct_chan_out.sv",
    "rtl/sct_clock_gate.sv",
    "rtl/sct_code_gen.sv",
    "rtl/sct_cov_update.sv",
    "rtl/sct_delay_line.sv",
    "rtl/sct_dir_track.sv",
    "rtl/sct_lane.sv",
    "rtl/sct_link_fifo.sv",
    "rtl/sct_part_ctrl.sv",
    "rtl/sct_partition.sv",
    "rtl/sct_reg_bridge.sv",
    "rtl/sct_reset_sync.sv",
    "rtl/sct_ring.sv",
    "rtl/sct_sample_dist.sv",
    "rtl/sct_sram_256x48.sv",
    "rtl/sct_sram_256x64.sv",
    "rtl/sct_sram_512x64.sv",
    "rtl/sct_sram_64x64.sv",
    "rtl/sct_sync.sv",
    "rtl/sct_tap_power.sv",
    "rtl/sct_tap_store.sv",
    "rtl/sct_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "link_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sct_tb",
    "files": [
      "tb/sct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=case +case=threshold,levels",
      "+test=case +case=dir_restart",
      "+test=framing",
      "+test=ahb,copy_order,reset_edges,abandon_run,abandon_run_out,abandon_pending +leave=run",
      "+test=reset_link,abandon_link,abandon_link_out,abandon_pending",
      "+test=reset_core",
      "+test=reset_fabric,abandon_fabric,reset_release",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sct_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sct_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sct_top/config.mk",
    "sdc": [
      "constraints/sct_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "refine_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
