{
  "top": "pusch_top",
  "files": [
    "rtl/pusch_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/gold_sequence.sv",
    "rtl/multiplier.sv",
    "rtl/cordic.sv",
    "rtl/reciprocal.sv",
    "rtl/re_ingest.sv",
    "rtl/re_buffer.sv",
    "rtl/dmrs_estimator.sv",
    "rtl/phase_tracker.sv",
    "rtl/scale_unit.sv",
    "rtl/hop_estimator.sv",
    "rtl/circular_step.sv",
    "rtl/llr_demap.sv",
    "rtl/llr_descrambler.sv",
    "rtl/llr_next_word.sv",
    "rtl/llr_row.sv",
    "rtl/repetition_start.sv",
    "rtl/mmse_combiner.sv",
    "rtl/llr_unit.sv",
    "rtl/llr_readout.sv",
    "rtl/llr_path.sv",
    "rtl/row_spacing_check.sv",
    "rtl/carrier_regs.sv",
    "rtl/carrier_sequencer.sv",
    "rtl/pusch_carrier.sv",
    "rtl/re_extractor.sv",
    "rtl/grant_table.sv",
    "rtl/apb_bridge.sv",
    "rtl/cfg_fabric.sv",
    "rtl/llr_gearbox.sv",
    "rtl/llr_merge.sv",
    "rtl/pusch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "pusch_tb",
    "files": [
      "tb/pusch_tb.sv"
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
      "+test=swaps",
      "+test=tracker",
      "+test=reps16",
      "+test=grants",
      "+test=backpressure",
      "+test=spacing",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +seed=7",
      "+test=apb_reset",
      "+test=refused",
      "+test=store_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pusch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "pusch_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pusch_top.sdc",
      "constraints/pusch_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_re",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
