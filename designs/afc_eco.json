{
  "top": "afc",
  "files": [
    "build/eco/src/rtl/afc_pkg.sv",
    "build/eco/src/rtl/afc_clock_gate.sv",
    "build/eco/src/rtl/afc_bist_seq.sv",
    "build/eco/src/rtl/afc_sync.sv",
    "build/eco/src/rtl/afc_sync_clear.sv",
    "build/eco/src/rtl/afc_tap.sv",
    "build/eco/src/rtl/afc_bist_top.sv",
    "build/eco/src/rtl/afc_bus_stage.sv",
    "build/eco/src/rtl/afc_cmd_parser.sv",
    "build/eco/src/rtl/afc_coal_ar_queue.sv",
    "build/eco/src/rtl/afc_coal_compare.sv",
    "build/eco/src/rtl/afc_coal_grant.sv",
    "build/eco/src/rtl/afc_coal_id_pool.sv",
    "build/eco/src/rtl/afc_coal_lane_buffer.sv",
    "build/eco/src/rtl/afc_coal_trim.sv",
    "build/eco/src/rtl/afc_return_router.sv",
    "build/eco/src/rtl/afc_coalescer.sv",
    "build/eco/src/rtl/afc_config_regs.sv",
    "build/eco/src/rtl/afc_fallback.sv",
    "build/eco/src/rtl/afc_gradient.sv",
    "build/eco/src/rtl/afc_pass_plan.sv",
    "build/eco/src/rtl/afc_dispatch.sv",
    "build/eco/src/rtl/afc_desc_table.sv",
    "build/eco/src/rtl/afc_clamp.sv",
    "build/eco/src/rtl/afc_div24.sv",
    "build/eco/src/rtl/afc_fill_origin.sv",
    "build/eco/src/rtl/afc_fill_layout.sv",
    "build/eco/src/rtl/afc_mv_round.sv",
    "build/eco/src/rtl/afc_vec_row.sv",
    "build/eco/src/rtl/afc_window_origin.sv",
    "build/eco/src/rtl/afc_fill_rowbox.sv",
    "build/eco/src/rtl/afc_mbist.sv",
    "build/eco/src/rtl/afc_req_out.sv",
    "build/eco/src/rtl/afc_sram.sv",
    "build/eco/src/rtl/afc_buf_ctrl.sv",
    "build/eco/src/rtl/afc_lane_out.sv",
    "build/eco/src/rtl/afc_pix_select.sv",
    "build/eco/src/rtl/afc_read_align.sv",
    "build/eco/src/rtl/afc_win_reader.sv",
    "build/eco/src/rtl/afc_slice_read.sv",
    "build/eco/src/rtl/afc_slice_unit.sv",
    "build/eco/src/rtl/afc_union.sv",
    "build/eco/src/rtl/afc_slice.sv",
    "build/eco/src/rtl/afc_slice_tracker.sv",
    "build/eco/src/rtl/afc_sync_reset.sv",
    "build/eco/src/rtl/afc_axi_status.sv",
    "build/eco/src/rtl/afc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afc_tb",
    "files": [
      "build/eco/src/model/afc_model_pkg.sv",
      "build/eco/src/tb/afc_tb_axi.sv",
      "build/eco/src/tb/afc_tb_lane.sv",
      "build/eco/src/tb/afc_tb_tap.sv",
      "build/eco/src/tb/afc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fit_rate",
      "+test=latency",
      "+test=shapes",
      "+test=config",
      "+test=axi",
      "+test=lanes",
      "+test=reset_core",
      "+test=reset_both",
      "+test=bist",
      "+test=bist_reset",
      "+test=review"
    ]
  },
  "spec": null,
  "model": "build/eco/src/model/afc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "afc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/afc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_fit_subblocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
