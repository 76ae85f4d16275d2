{
  "top": "sailor_bpi",
  "files": [
    "rtl/sailor_pkg.sv",
    "rtl/crc16_x25.sv",
    "rtl/crc32_beat.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_inv_sbox.sv",
    "rtl/aes_key_step.sv",
    "rtl/aes_round.sv",
    "rtl/key_sched.sv",
    "rtl/sailor_lane.sv",
    "rtl/ing_fifo.sv",
    "rtl/ctx_store.sv",
    "rtl/key_table.sv",
    "rtl/parser_header.sv",
    "rtl/parser_gearbox.sv",
    "rtl/parser_config.sv",
    "rtl/parser.sv",
    "rtl/quarantine_order.sv",
    "rtl/quarantine_timer.sv",
    "rtl/quarantine_replay.sv",
    "rtl/quarantine.sv",
    "rtl/scheduler.sv",
    "rtl/egress.sv",
    "rtl/sailor_bpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ing_clk",
      "period_ns": 9.765,
      "target_ns": 9.765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sailor_bpi_tb",
    "files": [
      "tb/sailor_bpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=quarantine",
      "+test=config",
      "+test=context",
      "+test=backpressure +case=context +seed=3",
      "+test=resets_ingress",
      "+test=resets_core",
      "+test=resets_both",
      "+test=reset_sweep",
      "+test=random_start +case=config +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sailor_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sailor_bpi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware API for Lightweight Cryptography"
    ]
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
