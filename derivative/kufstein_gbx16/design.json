{
  "top": "kufstein_gbx16",
  "files": [
    "build/kufstein_gbx16/source/rtl/gbx_framing_pkg.sv",
    "build/kufstein_gbx16/source/rtl/gbx_lane_map_pkg.sv",
    "build/kufstein_gbx16/source/rtl/gbx_sync.sv",
    "build/kufstein_gbx16/source/rtl/gbx_reset_sync.sv",
    "build/kufstein_gbx16/source/rtl/gbx_clock_gate.sv",
    "build/kufstein_gbx16/source/rtl/gbx_clock_mux.sv",
    "build/kufstein_gbx16/source/rtl/gbx_sram_128x64.sv",
    "build/kufstein_gbx16/source/rtl/gbx_rx_lane.sv",
    "build/kufstein_gbx16/source/rtl/gbx_deskew.sv",
    "build/kufstein_gbx16/source/rtl/gbx_unstripe.sv",
    "build/kufstein_gbx16/source/rtl/gbx_xbar.sv",
    "build/kufstein_gbx16/source/rtl/gbx_tx_slots.sv",
    "build/kufstein_gbx16/source/rtl/gbx_tx_lane.sv",
    "build/kufstein_gbx16/source/rtl/gbx_regs.sv",
    "build/kufstein_gbx16/source/rtl/kufstein_gbx16.sv"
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
      "build/kufstein_gbx16/source/tb/gbx_tb_pkg.sv",
      "build/kufstein_gbx16/source/tb/gbx_tb_transmitter.sv",
      "build/kufstein_gbx16/source/tb/gbx_tb_receiver.sv",
      "build/kufstein_gbx16/source/tb/gbx_tb_reg_master.sv",
      "build/kufstein_gbx16/source/tb/kufstein_gbx_tb.sv"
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
      "+test=settings",
      "+test=lock_lost",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/kufstein_gbx16/source/model/gbx_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_gbx16.mk",
    "sdc": [
      "constraints/kufstein_gbx_1_4.sdc"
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
