{
  "top": "mda_top",
  "files": [
    "build/eco1/src/rtl/mda_pkg.sv",
    "build/eco1/src/rtl/lib/mda_clock_gate.sv",
    "build/eco1/src/rtl/lib/mda_reset_sync.sv",
    "build/eco1/src/rtl/lib/mda_rf_64x64.sv",
    "build/eco1/src/rtl/lib/mda_ram_256x64.sv",
    "build/eco1/src/rtl/slice/mda_slice_divider.sv",
    "build/eco1/src/rtl/slice/mda_slice_edge_store.sv",
    "build/eco1/src/rtl/slice/mda_slice_egress.sv",
    "build/eco1/src/rtl/slice/mda_slice_funnel.sv",
    "build/eco1/src/rtl/slice/mda_slice_ingress.sv",
    "build/eco1/src/rtl/slice/mda_slice_read_convert.sv",
    "build/eco1/src/rtl/slice/mda_slice_tracker.sv",
    "build/eco1/src/rtl/slice/mda_slice_write_convert.sv",
    "build/eco1/src/rtl/mda_slice.sv",
    "build/eco1/src/rtl/top/mda_beat_queue.sv",
    "build/eco1/src/rtl/top/mda_csr.sv",
    "build/eco1/src/rtl/top/mda_dispatcher.sv",
    "build/eco1/src/rtl/top/mda_join_queue.sv",
    "build/eco1/src/rtl/top/mda_merge_queue.sv",
    "build/eco1/src/rtl/top/mda_merger.sv",
    "build/eco1/src/rtl/top/mda_north_port.sv",
    "build/eco1/src/rtl/top/mda_reset_ctrl.sv",
    "build/eco1/src/rtl/top/mda_run_extract.sv",
    "build/eco1/src/rtl/top/mda_south_port.sv",
    "build/eco1/src/rtl/top/mda_stream_capture.sv",
    "build/eco1/src/rtl/top/mda_stream_launch.sv",
    "build/eco1/src/rtl/mda_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/plan.rst",
  "model": "model/mda_model.py",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mda_tb",
    "files": [
      "build/eco1/src/tb/mda_tb_model.sv",
      "build/eco1/src/tb/mda_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=pieces",
      "+test=bypass",
      "+test=backpressure",
      "+test=axi",
      "+test=resets",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=12"
    ],
    "seconds": 10
  },
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "mda_slice"
  ],
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/mda_top.sdc"
    ]
  }
}
