{
  "top": "psu",
  "files": [
    "rtl/psu_pkg.sv",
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
    "rtl/psu_clock_gate.sv",
    "rtl/psu_tile_chain.sv",
    "rtl/psu_label_buffer.sv",
    "rtl/psu_lane.sv",
    "rtl/psu_candidate_sort.sv",
    "rtl/psu_best_list.sv",
    "rtl/psu_tile.sv",
    "rtl/psu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "psu_tb",
    "files": ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/psu_tb.sv"],
    "inc": [],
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
  "macros": ["fakeram_256x128", "psu_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "lane_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
