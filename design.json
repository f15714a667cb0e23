{
  "top": "dot_engine",
  "files": [
    "rtl/dot_pkg.sv",
    "rtl/dot_clock_gate.sv",
    "rtl/dot_pe.sv",
    "rtl/dot_tile.sv",
    "rtl/dot_sram_256x128.sv",
    "rtl/dot_sram_64x256.sv",
    "rtl/dot_input_if.sv",
    "rtl/dot_input_banks.sv",
    "rtl/dot_block_sequencer.sv",
    "rtl/dot_row_feeder.sv",
    "rtl/dot_column_feeder.sv",
    "rtl/dot_drain_buffer.sv",
    "rtl/dot_compaction.sv",
    "rtl/dot_scale_tables.sv",
    "rtl/dot_scale_lane.sv",
    "rtl/dot_output_packer.sv",
    "rtl/dot_output_ring.sv",
    "rtl/dot_output_if.sv",
    "rtl/dot_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dot_engine_tb",
    "files": [
      "tb/dot_engine_tb_pkg.sv",
      "tb/dot_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scale_cases.hex",
      "tests/cases/stream_in.hex",
      "tests/cases/stream_out.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=n32",
      "+test=counts",
      "+test=malformed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=starve",
      "+test=reset",
      "+test=reset_random +seed=3",
      "+test=ring_stall",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dot_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "dot_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dot_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_interval_cycles",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
