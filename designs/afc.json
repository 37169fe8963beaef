{
  "top": "afc",
  "files": [
    "rtl/afc_pkg.sv",
    "rtl/afc_clock_gate.sv",
    "rtl/afc_bist_seq.sv",
    "rtl/afc_sync.sv",
    "rtl/afc_sync_clear.sv",
    "rtl/afc_tap.sv",
    "rtl/afc_bist_top.sv",
    "rtl/afc_bus_stage.sv",
    "rtl/afc_cmd_parser.sv",
    "rtl/afc_coal_ar_queue.sv",
    "rtl/afc_coal_compare.sv",
    "rtl/afc_coal_grant.sv",
    "rtl/afc_coal_id_pool.sv",
    "rtl/afc_coal_lane_buffer.sv",
    "rtl/afc_coal_trim.sv",
    "rtl/afc_return_router.sv",
    "rtl/afc_coalescer.sv",
    "rtl/afc_config_regs.sv",
    "rtl/afc_fallback.sv",
    "rtl/afc_gradient.sv",
    "rtl/afc_pass_plan.sv",
    "rtl/afc_dispatch.sv",
    "rtl/afc_desc_table.sv",
    "rtl/afc_clamp.sv",
    "rtl/afc_div24.sv",
    "rtl/afc_fill_origin.sv",
    "rtl/afc_fill_layout.sv",
    "rtl/afc_mv_round.sv",
    "rtl/afc_vec_row.sv",
    "rtl/afc_window_origin.sv",
    "rtl/afc_fill_rowbox.sv",
    "rtl/afc_mbist.sv",
    "rtl/afc_req_out.sv",
    "rtl/afc_sram.sv",
    "rtl/afc_buf_ctrl.sv",
    "rtl/afc_lane_out.sv",
    "rtl/afc_pix_select.sv",
    "rtl/afc_read_align.sv",
    "rtl/afc_win_reader.sv",
    "rtl/afc_slice_read.sv",
    "rtl/afc_slice_unit.sv",
    "rtl/afc_union.sv",
    "rtl/afc_slice.sv",
    "rtl/afc_slice_tracker.sv",
    "rtl/afc_sync_reset.sv",
    "rtl/afc_axi_status.sv",
    "rtl/afc.sv"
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
      "model/afc_model_pkg.sv",
      "tb/afc_tb_axi.sv",
      "tb/afc_tb_lane.sv",
      "tb/afc_tb_tap.sv",
      "tb/afc_tb.sv"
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
  "model": "model/afc_model_pkg.sv",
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
