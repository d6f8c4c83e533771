{
  "top": "tulcea_rdu",
  "files": [
    "rtl/rdu_pkg.sv",
    "rtl/rdu_sync.sv",
    "rtl/rdu_reset_sync.sv",
    "rtl/rdu_clock_gate.sv",
    "rtl/rdu_sram_64x64.sv",
    "rtl/rdu_sram_128x64.sv",
    "rtl/rdu_ring_node.sv",
    "rtl/rdu_part_regs.sv",
    "rtl/rdu_part_in.sv",
    "rtl/rdu_late_select.sv",
    "rtl/rdu_tracker.sv",
    "rtl/rdu_wb_table.sv",
    "rtl/rdu_data_buf.sv",
    "rtl/rdu_core_out.sv",
    "rtl/rdu_part.sv",
    "rtl/rdu_link_rx.sv",
    "rtl/rdu_ingress.sv",
    "rtl/rdu_decode.sv",
    "rtl/rdu_top_regs.sv",
    "rtl/tulcea_rdu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "link_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "link_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tulcea_rdu_tb",
    "files": [
      "tb/rdu_tb_if.sv",
      "model/rdu_ref_pkg.sv",
      "tb/rdu_traffic_pkg.sv",
      "tb/rdu_bench_pkg.sv",
      "tb/tulcea_rdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=bursty",
      "+test=slots",
      "+test=holds",
      "+test=limits",
      "+test=ring",
      "+test=link_reset",
      "+test=ring_reset",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdu_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "rdu_part"],
  "platform": "asap7",
  "flow": {"config": "flow/tulcea_rdu/config.mk", "sdc": ["flow/tulcea_rdu/func.sdc"]},
  "goal": {"figure": "bench_link_gbyte_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
