{
  "top": "rb_slice",
  "files": [
    "rtl/rb_pkg.sv",
    "rtl/rb_sync.sv",
    "rtl/rb_reset_sync.sv",
    "rtl/rb_clock_gate.sv",
    "rtl/rb_sram_256x256.sv",
    "rtl/rb_regfile_128x64.sv",
    "rtl/rb_regfile_64x64.sv",
    "rtl/rb_lane_fe.sv",
    "rtl/rb_lane_align.sv",
    "rtl/rb_cell_pack.sv",
    "rtl/rb_classifier.sv",
    "rtl/rb_admission.sv",
    "rtl/rb_free_list.sv",
    "rtl/rb_bank.sv",
    "rtl/rb_link.sv",
    "rtl/rb_desc_queue.sv",
    "rtl/rb_egress_sched.sv",
    "rtl/rb_egress_port.sv",
    "rtl/rb_counters.sv",
    "rtl/rb_reg_port.sv",
    "rtl/rb_reg_target.sv",
    "rtl/rb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rb_slice_tb",
    "files": [
      "tb/rb_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lanes_ppm +seed=2",
      "+test=resets +seed=3",
      "+test=resets_together +seed=4",
      "+test=resets_together +seed=5",
      "+test=congestion +seed=6",
      "+test=lane_errors +seed=7",
      "+test=backpressure +seed=8",
      "+test=descriptors +seed=9",
      "+test=registers +seed=10",
      "+test=fill +seed=11",
      "+test=markers +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
