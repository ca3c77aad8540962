{
  "top": "gallego_ssw",
  "files": [
    "rtl/ssw_sync.sv",
    "rtl/ssw_flag_sync.sv",
    "rtl/ssw_reset_sync.sv",
    "rtl/ssw_clock_gate.sv",
    "rtl/ssw_sram_2p_256x32.sv",
    "rtl/ssw_sram_1p_256x64.sv",
    "rtl/ssw_sram_1p_256x32.sv",
    "rtl/ssw_clocks.sv",
    "rtl/ssw_sine_rom.sv",
    "rtl/ssw_prefix_sum.sv",
    "rtl/ssw_corr_lane.sv",
    "rtl/ssw_frontend.sv",
    "rtl/ssw_correlator.sv",
    "rtl/ssw_burst_fifo.sv",
    "rtl/ssw_cordic.sv",
    "rtl/ssw_csa_tree.sv",
    "rtl/ssw_postime.sv",
    "rtl/ssw_tables.sv",
    "rtl/ssw_loop_filter.sv",
    "rtl/ssw_ring_node.sv",
    "rtl/ssw_regs.sv",
    "rtl/ssw_smp_config.sv",
    "rtl/ssw_core_config.sv",
    "rtl/ssw_snapshot.sv",
    "rtl/gallego_ssw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_smp",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gallego_ssw_tb",
    "files": [
      "tb/gallego_ssw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=zones",
      "+test=overflow",
      "+test=learning",
      "+test=tables",
      "+test=config",
      "+test=table_gate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ssw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_smp_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
