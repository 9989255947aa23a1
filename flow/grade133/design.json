{
  "top": "vologda_l1d",
  "files": [
    "build/eco1/src/rtl/l1d_pkg.sv",
    "build/eco1/src/rtl/l1d_sync.sv",
    "build/eco1/src/rtl/l1d_reset_sync.sv",
    "build/eco1/src/rtl/l1d_clock_gate.sv",
    "build/eco1/src/rtl/l1d_sram_data.sv",
    "build/eco1/src/rtl/l1d_sram_parity.sv",
    "build/eco1/src/rtl/l1d_sram_tag.sv",
    "build/eco1/src/rtl/l1d_valid_lru.sv",
    "build/eco1/src/rtl/l1d_store_buffer.sv",
    "build/eco1/src/rtl/l1d_fill_buffers.sv",
    "build/eco1/src/rtl/l1d_load_pipe.sv",
    "build/eco1/src/rtl/l1d_arbiter.sv",
    "build/eco1/src/rtl/l1d_core_port.sv",
    "build/eco1/src/rtl/l1d_axi_master.sv",
    "build/eco1/src/rtl/l1d_recovery.sv",
    "build/eco1/src/rtl/l1d_reg_cdc.sv",
    "build/eco1/src/rtl/l1d_mbist.sv",
    "build/eco1/src/rtl/vologda_l1d.sv"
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
      "build/eco1/src/tb/l1d_ref_model.sv",
      "build/eco1/src/tb/l1d_l2_model.sv",
      "build/eco1/src/tb/l1d_tb.sv"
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
  "model": "build/eco1/src/tb/l1d_ref_model.sv",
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
