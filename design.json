{
  "top": "rpe",
  "files": [
    "rtl/rpe_clock_gate.v",
    "rtl/rpe_sync.v",
    "rtl/rpe_reset_sync.v",
    "rtl/rpe_sram_window.v",
    "rtl/rpe_sram_original.v",
    "rtl/rpe_window_buffer.v",
    "rtl/rpe_original_buffer.v",
    "rtl/rpe_row_fanout.v",
    "rtl/rpe_position_engine.v",
    "rtl/rpe_cost_compare.v",
    "rtl/rpe_step_scheduler.v",
    "rtl/rpe_job_intake.v",
    "rtl/rpe_pair_ranker.v",
    "rtl/rpe_window_request.v",
    "rtl/rpe_fill_writer.v",
    "rtl/rpe_result.v",
    "rtl/rpe_ring.v",
    "rtl/rpe_config.v",
    "rtl/rpe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rpe_tb",
    "files": ["tb/rpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=limits",
      "+test=ties",
      "+test=config",
      "+test=fill",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=crossing",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_model.c",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["sdc/rpe_func.sdc"]},
  "goal": {"figure": "bench_job_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Unfolding (DSP implementation)"]}
}
