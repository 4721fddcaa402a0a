{
  "top": "mda_top",
  "files": [
    "rtl/mda_pkg.sv",
    "rtl/lib/mda_clock_gate.sv",
    "rtl/lib/mda_reset_sync.sv",
    "rtl/lib/mda_rf_64x64.sv",
    "rtl/lib/mda_ram_256x64.sv",
    "rtl/slice/mda_slice_divider.sv",
    "rtl/slice/mda_slice_edge_store.sv",
    "rtl/slice/mda_slice_egress.sv",
    "rtl/slice/mda_slice_funnel.sv",
    "rtl/slice/mda_slice_ingress.sv",
    "rtl/slice/mda_slice_read_convert.sv",
    "rtl/slice/mda_slice_tracker.sv",
    "rtl/slice/mda_slice_write_convert.sv",
    "rtl/mda_slice.sv",
    "rtl/top/mda_beat_queue.sv",
    "rtl/top/mda_csr.sv",
    "rtl/top/mda_dispatcher.sv",
    "rtl/top/mda_join_queue.sv",
    "rtl/top/mda_merge_queue.sv",
    "rtl/top/mda_merger.sv",
    "rtl/top/mda_north_port.sv",
    "rtl/top/mda_reset_ctrl.sv",
    "rtl/top/mda_run_extract.sv",
    "rtl/top/mda_south_port.sv",
    "rtl/top/mda_stream_capture.sv",
    "rtl/top/mda_stream_launch.sv",
    "rtl/mda_top.sv"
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
      "tb/mda_tb_model.sv",
      "tb/mda_tb.sv"
    ],
    "inc": [
      "tb"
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