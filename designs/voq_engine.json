{
  "top": "voq_engine",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_32x46_1r1w.sv",
    "rtl/voq_input_buffer.sv",
    "rtl/voq_arbiter.sv",
    "rtl/voq_state.sv",
    "rtl/voq_wred.sv",
    "rtl/voq_admission.sv",
    "rtl/voq_result_queue.sv",
    "rtl/voq_event_queue.sv",
    "rtl/voq_pending.sv",
    "rtl/voq_watermark.sv",
    "rtl/voq_profile_write.sv",
    "rtl/voq_pipe.sv",
    "rtl/event_skid.sv",
    "rtl/status_bank.sv",
    "rtl/status_merge.sv",
    "rtl/fs_packer.sv",
    "rtl/pool_counters.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/voq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "voq_engine_tb",
    "files": [
      "model/voq_model_pkg.sv",
      "tb/voq_bench_pkg.sv",
      "tb/voq_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mixed +seed=1",
      "+test=forward +seed=2",
      "+test=incast +seed=3",
      "+test=stalls +seed=4",
      "+test=credits +seed=5",
      "+test=config +seed=6",
      "+test=directed +seed=7",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=flood +seed=10",
      "+test=virus",
      "+test=mixed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/voq_model_pkg.sv",
  "macros": [
    "voq_pipe",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "flow/top/voq_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
