{
  "top": "voq_engine",
  "files": [
    "build/release_1.3.1/src/rtl/voq_pkg.sv",
    "build/release_1.3.1/src/rtl/reset_sync.sv",
    "build/release_1.3.1/src/rtl/sync_2ff.sv",
    "build/release_1.3.1/src/rtl/clock_gate.sv",
    "build/release_1.3.1/src/rtl/sram_128x64_1r1w.sv",
    "build/release_1.3.1/src/rtl/sram_32x46_1r1w.sv",
    "build/release_1.3.1/src/rtl/voq_input_buffer.sv",
    "build/release_1.3.1/src/rtl/voq_arbiter.sv",
    "build/release_1.3.1/src/rtl/voq_state.sv",
    "build/release_1.3.1/src/rtl/voq_wred.sv",
    "build/release_1.3.1/src/rtl/voq_admission.sv",
    "build/release_1.3.1/src/rtl/voq_result_queue.sv",
    "build/release_1.3.1/src/rtl/voq_event_queue.sv",
    "build/release_1.3.1/src/rtl/voq_pending.sv",
    "build/release_1.3.1/src/rtl/voq_watermark.sv",
    "build/release_1.3.1/src/rtl/voq_profile_write.sv",
    "build/release_1.3.1/src/rtl/voq_pipe.sv",
    "build/release_1.3.1/src/rtl/event_skid.sv",
    "build/release_1.3.1/src/rtl/status_bank.sv",
    "build/release_1.3.1/src/rtl/status_merge.sv",
    "build/release_1.3.1/src/rtl/fs_packer.sv",
    "build/release_1.3.1/src/rtl/pool_counters.sv",
    "build/release_1.3.1/src/rtl/ahb_regs.sv",
    "build/release_1.3.1/src/rtl/cfg_bridge.sv",
    "build/release_1.3.1/src/rtl/voq_engine.sv"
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
      "build/release_1.3.1/src/model/voq_model_pkg.sv",
      "build/release_1.3.1/src/tb/voq_bench_pkg.sv",
      "build/release_1.3.1/src/tb/voq_engine_tb.sv"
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
  "model": "build/release_1.3.1/src/model/voq_model_pkg.sv",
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
