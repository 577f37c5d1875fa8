{
  "top": "projector",
  "files": [
    "rtl/projector_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/table_sram.sv",
    "rtl/staging_bank.sv",
    "rtl/input_stage.sv",
    "rtl/offset_decoder.sv",
    "rtl/window_decoder.sv",
    "rtl/chain_tables.sv",
    "rtl/window_tokenizer.sv",
    "rtl/value_extractor.sv",
    "rtl/descend_tags.sv",
    "rtl/lane.sv",
    "rtl/predicate_unit.sv",
    "rtl/column_writer.sv",
    "rtl/output_framer.sv",
    "rtl/config_unit.sv",
    "rtl/projector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "projector_tb",
    "files": [
      "tb/projector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=sustained +workload +drain=full +full_batches +figure=windows_per_kcycle",
      "+case=clustered +drain=full +figure=clustered_windows_per_kcycle,sparse_windows_per_kcycle,sparse_one_bank_windows_per_kcycle,sparse_four_banks_windows_per_kcycle,collision_windows_per_kcycle,bucket_windows_per_kcycle,overflow_windows_per_kcycle",
      "+case=nested",
      "+case=commit_discard",
      "+case=config +credit_hold=1 +reset=fabric",
      "+case=malformed",
      "+case=latency",
      "+case=reset_core +reset=core +reset_at=packet",
      "+case=reset_core +reset=core +seed=2",
      "+case=reset_fabric +reset=fabric +reset_at=packet",
      "+case=random +seed=1",
      "+case=random +seed=2 +credit_hold=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/projector_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_windows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
