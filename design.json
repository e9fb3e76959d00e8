{
  "top": "cowlitz_pna",
  "files": [
    "rtl/pna_sync.sv",
    "rtl/pna_reset_sync.sv",
    "rtl/pna_clock_gate.sv",
    "rtl/pna_clock_mux.sv",
    "rtl/pna_sram_2p_512x32.sv",
    "rtl/pna_sram_1p_512x64.sv",
    "rtl/pna_sram_1p_512x16.sv",
    "rtl/pna_sram_1p_256x32.sv",
    "rtl/pna_apb_regs.sv",
    "rtl/pna_pulse_gate.sv",
    "rtl/pna_slot_tracker.sv",
    "rtl/pna_cordic.sv",
    "rtl/pna_carrier_tracker.sv",
    "rtl/pna_gap_filler.sv",
    "rtl/pna_record_writer.sv",
    "rtl/pna_butterfly.sv",
    "rtl/pna_twiddle.sv",
    "rtl/pna_fft_engine.sv",
    "rtl/pna_averager.sv",
    "rtl/pna_readout.sv",
    "rtl/cowlitz_pna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_a",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_b",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowlitz_pna_tb",
    "files": [
      "tb/cowlitz_pna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=gaps_hold",
      "+test=gaps_interp",
      "+test=start_offset",
      "+test=readout_random +seed=1",
      "+test=readout_random +seed=2",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=switch +seed=1",
      "+test=dead_clock +seed=1",
      "+test=apb_collide +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pna/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
