{
  "top": "tse_slice",
  "files": [
    "rtl/common/tse_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x64_2p.sv",
    "rtl/slice/bank_arbiter.sv",
    "rtl/slice/carry_save_adder.sv",
    "rtl/slice/constant_multiplier.sv",
    "rtl/slice/hash_mixer.sv",
    "rtl/slice/probe_engine.sv",
    "rtl/slice/rebuild_unit.sv",
    "rtl/slice/region_reader.sv",
    "rtl/slice/slice_egress.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/survivor_queue.sv",
    "rtl/slice/table_bank.sv",
    "rtl/slice/theta_filter.sv",
    "rtl/slice/tse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tse_engine_tb",
    "files": [
      "rtl/engine/cdc_fifo.sv",
      "rtl/engine/collector.sv",
      "rtl/engine/dispatch.sv",
      "rtl/engine/noc_rx.sv",
      "rtl/engine/noc_tx.sv",
      "rtl/engine/spine_stage.sv",
      "rtl/engine/status.sv",
      "rtl/engine/tse_engine.sv",
      "tb/tse_bench_pkg.sv",
      "tb/tse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_random",
      "+test=reset_sweep",
      "+test=repeat",
      "+test=union",
      "+test=probes_busy",
      "+test=three_rebuild",
      "+test=self_intersect",
      "+test=malformed",
      "+test=config",
      "+test=dump"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rebuild_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-Speed Modulo (2^n-2^p-1) Multiplier Design, section 1"
    ]
  }
}
