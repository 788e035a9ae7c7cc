{
  "top": "bokaro",
  "files": [
    "rtl/bk_pkg.sv",
    "rtl/bk_sync.sv",
    "rtl/bk_test_mux.sv",
    "rtl/bk_reset_sync.sv",
    "rtl/bk_clock_gate.sv",
    "rtl/bk_stage_ram.sv",
    "rtl/bk_table_ram.sv",
    "rtl/bk_history_ram.sv",
    "rtl/bk_rr_arbiter.sv",
    "rtl/bk_code_match.sv",
    "rtl/bk_window_step.sv",
    "rtl/bk_pipe_pick.sv",
    "rtl/bk_symbol_queue.sv",
    "rtl/bk_scheduler.sv",
    "rtl/bk_input_fabric.sv",
    "rtl/bk_input_core.sv",
    "rtl/bk_table_builder.sv",
    "rtl/bk_decode_pipe.sv",
    "rtl/bk_copy_engine.sv",
    "rtl/bk_output_packer.sv",
    "rtl/bk_config.sv",
    "rtl/bokaro.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1428, "target_ns": 1.1428},
    {"port": "fabric_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bokaro_tb",
    "files": ["tb/bokaro_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=whole_packets",
      "+test=block_types",
      "+test=errors",
      "+test=framing",
      "+test=backpressure",
      "+test=config",
      "+test=copy_hazards",
      "+test=ring",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pointer_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bokaro_model.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
