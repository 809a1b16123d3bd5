{
  "top": "sarmon_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/flags.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/lookahead.sv",
    "rtl/mac_lanes.sv",
    "rtl/mbist.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sarmon_chip.sv",
    "rtl/sarmon_core.sv",
    "rtl/scheduler.sv",
    "rtl/score.sv",
    "rtl/spi_port.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/verdict.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sarmon_tb",
    "files": [
      "tb/sarmon_model.sv",
      "tb/sarmon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_pulses",
      "+test=r2_steady",
      "+test=r4_descriptors",
      "+test=r5_fullscale",
      "+test=r6_r8_bist",
      "+test=r7_resets",
      "+test=dominance",
      "+test=veto_blanking",
      "+test=link_errors",
      "+test=spi_registers",
      "+test=r7_resets +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sarmon_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tick_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
