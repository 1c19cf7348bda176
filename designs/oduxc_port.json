{
  "top": "oduxc_port",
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
    "rtl/oduxc_port.sv"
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
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "oduxc_tb",
    "files": [
      "rtl/xbar.sv",
      "rtl/mf_timing.sv",
      "rtl/cal_check.sv",
      "rtl/ring_head.sv",
      "rtl/oduxc.sv",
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
    "instance": "dut.u_port0",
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
      "+test=entries +source=3 +output=0 +others=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/oduxc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oduxc_port/config.mk",
    "sdc": [
      "constraints/oduxc_port.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
