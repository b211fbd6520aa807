{
  "top": "frltx",
  "files": [
    "rtl/frltx_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cb_mapper.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/frltx.sv",
    "rtl/lane_tail.sv",
    "rtl/lb_unpacker.sv",
    "rtl/line_buffer.sv",
    "rtl/occ.sv",
    "rtl/packet_buffer.sv",
    "rtl/pkt_ingress.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_encoder.sv",
    "rtl/sram_2clk_128x64.sv",
    "rtl/sram_2clk_64x64.sv",
    "rtl/vid_formatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "frl_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pix_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "frl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frltx_tb",
    "files": [
      "model/frltx_model_pkg.sv",
      "tb/frltx_tb_pkg.sv",
      "tb/frltx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats",
      "+test=lanes3",
      "+test=long_lines",
      "+test=buffers",
      "+test=packets",
      "+test=resets",
      "+test=reset_phases",
      "+test=registers",
      "+test=workload",
      "+test=testmode",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frltx_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frltx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_chars_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HDMI Intel FPGA IP User Guide"
    ]
  }
}
