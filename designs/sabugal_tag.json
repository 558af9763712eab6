{
  "top": "sabugal_tag",
  "files": [
    "rtl/secded_enc32.v",
    "rtl/secded_dec32.v",
    "rtl/plru_tree8.v",
    "rtl/pick_first.v",
    "rtl/onehot_index.v",
    "rtl/onehot_mux.v",
    "rtl/index_fifo.v",
    "rtl/tag_decode.v",
    "rtl/tag_decide.v",
    "rtl/tag_update.v",
    "rtl/inflight_table.v",
    "rtl/slice_req_in.v",
    "rtl/tag_issue.v",
    "rtl/retire_queue.v",
    "rtl/sram_256x64.v",
    "rtl/way_map.v",
    "rtl/sram_256x128.v",
    "rtl/scrub_state.v",
    "rtl/scrub_walker.v",
    "rtl/slice_events.v",
    "rtl/slice_out.v",
    "rtl/slice_cfg.v",
    "rtl/reset_sync.v",
    "rtl/tag_slice.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/skid_buffer.v",
    "rtl/rr_arbiter.v",
    "rtl/req_arbiter.v",
    "rtl/ha_ingress.v",
    "rtl/ha_egress.v",
    "rtl/response_order.v",
    "rtl/bm_arbiter.v",
    "rtl/ras_cause.v",
    "rtl/event_sync.v",
    "rtl/cfg_bridge.v",
    "rtl/ahb_regs.v",
    "rtl/sabugal_tag.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabugal_tag_tb",
    "files": [
      "tb/tag_ref_pkg.sv",
      "tb/sabugal_tag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decide_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=plru",
      "+test=vectors",
      "+test=errors",
      "+test=review",
      "+test=ras",
      "+test=resets",
      "+test=registers",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sabugal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tag_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sabugal_tag/config.mk",
    "sdc": [
      "constraints/sabugal_tag_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_lookups_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
