{
  "top": "mvr",
  "files": [
    "build/mvr4/src/rtl/mvr_sync.sv",
    "build/mvr4/src/rtl/mvr_reset_sync.sv",
    "build/mvr4/src/rtl/mvr_clock_gate.sv",
    "build/mvr4/src/rtl/mvr_sram_2p_512x32.sv",
    "build/mvr4/src/rtl/mvr_sram_2p_256x16.sv",
    "build/mvr4/src/rtl/mvr_sram_2p_256x32.sv",
    "build/mvr4/src/rtl/mvr_line_writer.sv",
    "build/mvr4/src/rtl/mvr_line_reader.sv",
    "build/mvr4/src/rtl/mvr_core_control.sv",
    "build/mvr4/src/rtl/mvr_ring_register.sv",
    "build/mvr4/src/rtl/mvr_ring_hold_register.sv",
    "build/mvr4/src/rtl/mvr_ring_queue.sv",
    "build/mvr4/src/rtl/mvr_revision.sv",
    "build/mvr4/src/rtl/mvr_ring_node.sv",
    "build/mvr4/src/rtl/mvr_lane_warp.sv",
    "build/mvr4/src/rtl/mvr_lane_valid_map.sv",
    "build/mvr4/src/rtl/mvr_lane_compositor.sv",
    "build/mvr4/src/rtl/mvr_lane_queue.sv",
    "build/mvr4/src/rtl/mvr_lane.sv",
    "build/mvr4/src/rtl/mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "vid_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_tb",
    "files": [
      "build/mvr4/src/tb/mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench_blank"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=backpressure",
      "+test=ring",
      "+test=frames",
      "+test=core_reset",
      "+test=video_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mvr4/src/model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
