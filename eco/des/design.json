{
  "top": "sailor_bpi",
  "files": [
    "build/des/src/rtl/sailor_pkg.sv",
    "build/des/src/rtl/crc16_x25.sv",
    "build/des/src/rtl/crc32_beat.sv",
    "build/des/src/rtl/sync_2ff.sv",
    "build/des/src/rtl/reset_sync.sv",
    "build/des/src/rtl/clock_gate.sv",
    "build/des/src/rtl/sram_256x64.sv",
    "build/des/src/rtl/sram_512x64.sv",
    "build/des/src/rtl/aes_sbox.sv",
    "build/des/src/rtl/aes_inv_sbox.sv",
    "build/des/src/rtl/aes_key_step.sv",
    "build/des/src/rtl/aes_round.sv",
    "build/des/src/rtl/key_sched.sv",
    "build/des/src/rtl/des_sbox.sv",
    "build/des/src/rtl/des_round.sv",
    "build/des/src/rtl/des_key_step.sv",
    "build/des/src/rtl/sailor_lane.sv",
    "build/des/src/rtl/ing_fifo.sv",
    "build/des/src/rtl/ctx_store.sv",
    "build/des/src/rtl/key_table.sv",
    "build/des/src/rtl/parser_header.sv",
    "build/des/src/rtl/parser_gearbox.sv",
    "build/des/src/rtl/parser_config.sv",
    "build/des/src/rtl/parser.sv",
    "build/des/src/rtl/quarantine_order.sv",
    "build/des/src/rtl/quarantine_timer.sv",
    "build/des/src/rtl/quarantine_replay.sv",
    "build/des/src/rtl/quarantine.sv",
    "build/des/src/rtl/scheduler.sv",
    "build/des/src/rtl/egress.sv",
    "build/des/src/rtl/sailor_bpi.sv"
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
      "build/des/src/tb/sailor_bpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +case=latency,latency_split,des_latency",
      "+test=errors",
      "+test=quarantine +case=quarantine,des_keys",
      "+test=config +case=des_config",
      "+test=context +case=context,des_cbc,des_padding",
      "+test=backpressure +case=context,des_cbc +seed=3",
      "+test=resets +case=resets_ingress,resets_core,resets_both,des_resets",
      "+test=reset_sweep",
      "+test=random_start +case=des_config +verilator+rand+reset+2 +verilator+seed+5",
      "+test=des_workload +case=des_mixed,des_only"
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
    "config": "eco/des/config.mk",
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
