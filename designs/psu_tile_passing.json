{
  "top": "psu_tile",
  "files": [
    "rtl/psu_pkg.sv",
    "rtl/psu_clock_gate.sv",
    "rtl/psu_tile_chain.sv",
    "rtl/psu_label_buffer.sv",
    "rtl/psu_lane.sv",
    "rtl/psu_candidate_sort.sv",
    "rtl/psu_best_list.sv",
    "rtl/psu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667}
  ],
  "reset": {"port": "fwd_in_rst", "active": "high", "sync": true},
  "bench": {
    "top": "psu_tb",
    "files": [
      "rtl/psu_sync.sv",
      "rtl/psu_reset_sync.sv",
      "rtl/psu_apb_regs.sv",
      "rtl/psu_core_bridge.sv",
      "rtl/psu_input_buffer.sv",
      "rtl/psu_divider.sv",
      "rtl/psu_assign_datapath.sv",
      "rtl/psu_label_queue.sv",
      "rtl/psu_cluster_engine.sv",
      "rtl/psu_pattern_ram.sv",
      "rtl/psu_pattern_reader.sv",
      "rtl/psu_tag_queue.sv",
      "rtl/psu_result_collector.sv",
      "rtl/psu.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/psu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "data": ["tests/cases"],
    "plusargs": [
      "+test=stray",
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=ties",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=load_change",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
