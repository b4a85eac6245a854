{
  "top": "node",
  "files": [
    "rtl/node_pkg.sv",
    "rtl/crc32_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/frame_tracker.sv",
    "rtl/slot_map.sv",
    "rtl/insert_gain.sv",
    "rtl/add_drop.sv",
    "rtl/crc_insert.sv",
    "rtl/delay_events.sv",
    "rtl/delay_line.sv",
    "rtl/lane_counter.sv",
    "rtl/lane_regs.sv",
    "rtl/lane.sv",
    "rtl/event_counter.sv",
    "rtl/carrier_buffer.sv",
    "rtl/align_buffer.sv",
    "rtl/drop_crossbar.sv",
    "rtl/insert_crossbar.sv",
    "rtl/equalizer_lane.sv",
    "rtl/equalizer.sv",
    "rtl/register_port.sv",
    "rtl/config_regs.sv",
    "rtl/node.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "node_tb",
    "files": ["tb/node_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=equalizer",
      "+test=delay",
      "+test=tracking",
      "+test=realign",
      "+test=uplink",
      "+test=collisions",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=polling"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/node.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/node.mk", "sdc": ["flow/constraints/node_func.sdc"]},
  "goal": {"figure": "bench_ring_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
