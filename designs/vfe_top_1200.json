{
  "top": "vfe_top",
  "files": [
    "rtl/vfe_pkg.sv",
    "rtl/vfe_pairs_pkg.sv",
    "rtl/vfe_feature_pkg.sv",
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_control.sv",
    "rtl/vfe_corner.sv",
    "rtl/vfe_desc_seq.sv",
    "rtl/vfe_descriptor.sv",
    "rtl/vfe_feature_path.sv",
    "rtl/vfe_feature_queue.sv",
    "rtl/vfe_hamming.sv",
    "rtl/vfe_input.sv",
    "rtl/vfe_line_buffer.sv",
    "rtl/vfe_match_seq.sv",
    "rtl/vfe_merger.sv",
    "rtl/vfe_nms.sv",
    "rtl/vfe_output.sv",
    "rtl/vfe_popcount.sv",
    "rtl/vfe_ref_bcast.sv",
    "rtl/vfe_reg_bridge.sv",
    "rtl/vfe_regs.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_score_tag.sv",
    "rtl/vfe_sram_128x64.sv",
    "rtl/vfe_sram_256x256.sv",
    "rtl/vfe_sram_256x64.sv",
    "rtl/vfe_sync.sv",
    "rtl/vfe_tile.sv",
    "rtl/vfe_top.sv",
    "rtl/vfe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "vfe_tb",
    "files": [
      "tb/vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=corner_stream",
      "+test=match_peak",
      "+test=descriptor",
      "+test=dense_rows",
      "+test=stripe_edges",
      "+test=result_backpressure",
      "+test=input_gaps",
      "+test=empty_frames",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=abort_restart",
      "+test=narrow_frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "vfe_tile",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vfe_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
