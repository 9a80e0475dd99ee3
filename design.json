{
  "top": "elc_top",
  "files": [
    "rtl/elc_sync.sv",
    "rtl/elc_reset_sync.sv",
    "rtl/elc_clock_mux.sv",
    "rtl/elc_clock_gate.sv",
    "rtl/elc_sram_512x32.sv",
    "rtl/elc_lane_rx.sv",
    "rtl/elc_elastic_buffer.sv",
    "rtl/elc_decoder_8b10b.sv",
    "rtl/elc_hit_assembly.sv",
    "rtl/elc_packet_writer.sv",
    "rtl/elc_lane.sv",
    "rtl/elc_quad_arbiter.sv",
    "rtl/elc_crossing_counter.sv",
    "rtl/elc_register_bank.sv",
    "rtl/elc_crc16.sv",
    "rtl/elc_framer.sv",
    "rtl/elc_merger.sv",
    "rtl/elc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "rxclk[0]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[1]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[2]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[3]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[4]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[5]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[6]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[7]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[8]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[9]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[10]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "rxclk[11]", "period_ns": 15.593, "target_ns": 15.593},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "elc_tb",
    "files": [
      "tb/elc_tb_probe_pkg.sv",
      "tb/elc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=late",
      "+test=consecutive",
      "+test=burst",
      "+test=lane_reset",
      "+test=reset",
      "+test=registers",
      "+test=errors",
      "+test=counter_align",
      "+test=maps",
      "+test=scan_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/elc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
