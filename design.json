{
  "top": "kufstein_gbx",
  "files": [
    "rtl/gbx_framing_pkg.sv",
    "rtl/gbx_lane_map_pkg.sv",
    "rtl/gbx_sync.sv",
    "rtl/gbx_reset_sync.sv",
    "rtl/gbx_clock_gate.sv",
    "rtl/gbx_clock_mux.sv",
    "rtl/gbx_sram_128x64.sv",
    "rtl/gbx_rx_lane.sv",
    "rtl/gbx_deskew.sv",
    "rtl/gbx_unstripe.sv",
    "rtl/gbx_xbar.sv",
    "rtl/gbx_tx_slots.sv",
    "rtl/gbx_tx_lane.sv",
    "rtl/gbx_regs.sv",
    "rtl/kufstein_gbx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.931,
      "target_ns": 0.931
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kufstein_gbx_tb",
    "files": [
      "tb/gbx_tb_pkg.sv",
      "tb/gbx_tb_transmitter.sv",
      "tb/gbx_tb_receiver.sv",
      "tb/gbx_tb_reg_master.sv",
      "tb/kufstein_gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rate_6g25",
      "+test=rate_10g3",
      "+test=narrow",
      "+test=back_to_back",
      "+test=errors",
      "+test=align_errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=settings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gbx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kufstein_gbx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interlaken Protocol Definition"
    ]
  }
}
