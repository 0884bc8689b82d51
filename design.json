{
  "top": "ers_slice",
  "files": [
    "rtl/ers_pkg.sv",
    "rtl/ers_ack.sv",
    "rtl/ers_ahb_bridge.sv",
    "rtl/ers_clock_gate.sv",
    "rtl/ers_egress.sv",
    "rtl/ers_ingress.sv",
    "rtl/ers_meta_store.sv",
    "rtl/ers_pick.sv",
    "rtl/ers_queue.sv",
    "rtl/ers_regs.sv",
    "rtl/ers_release.sv",
    "rtl/ers_replay.sv",
    "rtl/ers_replay_buffer.sv",
    "rtl/ers_replay_timer.sv",
    "rtl/ers_rf_128x64.sv",
    "rtl/ers_slice.sv",
    "rtl/ers_sliced_station.sv",
    "rtl/ers_sram_256x128.sv",
    "rtl/ers_station.sv",
    "rtl/ers_sync.sv",
    "rtl/ers_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ers_slice_tb",
    "files": [
      "model/ers_ref_pkg.sv",
      "tb/ers_tb_pkg.sv",
      "tb/ers_qm_model.sv",
      "tb/ers_far_end.sv",
      "tb/ers_mac_model.sv",
      "tb/ers_ahb_master.sv",
      "tb/ers_scoreboard.sv",
      "tb/ers_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency+replay_timer",
      "+test=nack+replay_samples",
      "+test=replay_overlap",
      "+test=bad_acks",
      "+test=gating",
      "+test=full_rate",
      "+test=backpressure",
      "+test=oversubscribed",
      "+test=one_queue+timestamp_wrap",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ers_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
