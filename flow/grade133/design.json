{
  "top": "vologda_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_parity.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_valid_lru.sv",
    "rtl/l1d_store_buffer.sv",
    "rtl/l1d_fill_buffers.sv",
    "rtl/l1d_load_pipe.sv",
    "rtl/l1d_arbiter.sv",
    "rtl/l1d_core_port.sv",
    "rtl/l1d_axi_master.sv",
    "rtl/l1d_recovery.sv",
    "rtl/l1d_reg_cdc.sv",
    "rtl/l1d_mbist.sv",
    "rtl/vologda_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scenarios.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=parity",
      "+test=axi_errors",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=register",
      "+test=mbist",
      "+test=cases",
      "+test=repeat_flag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/grade133/config.mk",
    "sdc": [
      "constraints/grade133/vologda_l1d.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
