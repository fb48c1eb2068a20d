{
  "top": "nuc",
  "files": [
    "rtl/nuc_pkg.sv",
    "rtl/nuc_sync.sv",
    "rtl/nuc_reset_sync.sv",
    "rtl/nuc_clock_gate.sv",
    "rtl/nuc_clock_mux.sv",
    "rtl/nuc_sram_1p1024x64.sv",
    "rtl/nuc_sram_1p1024x16.sv",
    "rtl/nuc_sram_2p256x32.sv",
    "rtl/nuc_ring_node.sv",
    "rtl/nuc_cdc.sv",
    "rtl/nuc_mbist.sv",
    "rtl/nuc_input.sv",
    "rtl/nuc_sequencer.sv",
    "rtl/nuc_offset_bank.sv",
    "rtl/nuc_offset_net.sv",
    "rtl/nuc_lane.sv",
    "rtl/nuc_output.sv",
    "rtl/nuc_line_buffer.sv",
    "rtl/nuc_update.sv",
    "rtl/nuc_motion.sv",
    "rtl/nuc_update_path.sv",
    "rtl/nuc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nuc_tb",
    "files": [
      "model/nuc_model.sv",
      "tb/nuc_scene.sv",
      "tb/nuc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bist",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=stalls",
      "+test=resets",
      "+test=ring",
      "+test=table",
      "+test=malformed",
      "+test=motion",
      "+test=hot_pixels",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nuc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nuc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
