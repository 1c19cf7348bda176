{
  "top": "oduxc",
  "files": [
    "rtl/oduxc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clk_gate.sv",
    "rtl/buf_ram.sv",
    "rtl/trib_buffer.sv",
    "rtl/buffer_read.sv",
    "rtl/ingress_demap.sv",
    "rtl/egress_remap.sv",
    "rtl/ring_station.sv",
    "rtl/oduxc_port.sv",
    "rtl/xbar.sv",
    "rtl/mf_timing.sv",
    "rtl/cal_check.sv",
    "rtl/ring_head.sv",
    "rtl/oduxc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oduxc_tb",
    "files": [
      "model/oduxc_model_pkg.sv",
      "tb/oduxc_tb_pkg.sv",
      "tb/oduxc_tb_if.sv",
      "tb/oduxc_line_source.sv",
      "tb/oduxc_line_sink.sv",
      "tb/oduxc_tests.sv",
      "tb/oduxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=xconnect",
      "+test=swap",
      "+test=crc",
      "+test=slip",
      "+test=mfsync",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=disable",
      "+test=cm_zero",
      "+test=ring",
      "+test=entries"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/oduxc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/fakeregfile_128x64.sv"
    },
    {
      "name": "oduxc_port"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oduxc/config.mk",
    "sdc": [
      "constraints/oduxc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
