{
  "top": "iqe_top",
  "files": [
    "rtl/iqe_sram_2p_128x64.sv",
    "rtl/iqe_sram_1p_256x64.sv",
    "rtl/iqe_mult_16x16.sv",
    "rtl/iqe_delay_line.sv",
    "rtl/iqe_link_rx.sv",
    "rtl/iqe_stream_buffer.sv",
    "rtl/iqe_vbyte_decoder.sv",
    "rtl/iqe_isect_node.sv",
    "rtl/iqe_feature_store.sv",
    "rtl/iqe_length_norm.sv",
    "rtl/iqe_bm25_term.sv",
    "rtl/iqe_score_sum.sv",
    "rtl/iqe_topk.sv",
    "rtl/iqe_result_tx.sv",
    "rtl/iqe_lane.sv",
    "rtl/iqe_sync.sv",
    "rtl/iqe_clock_gate.sv",
    "rtl/iqe_top_skid.sv",
    "rtl/iqe_top_result_fifo.sv",
    "rtl/iqe_ingress.sv",
    "rtl/iqe_station.sv",
    "rtl/iqe_lane_adapter.sv",
    "rtl/iqe_result_merge_node.sv",
    "rtl/iqe_egress.sv",
    "rtl/iqe_reg_bridge.sv",
    "rtl/iqe_regs.sv",
    "rtl/iqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "iqe_top_tb",
    "files": [
      "tb/iqe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=review +cases=review,inactive,carry_low,carry_high",
      "+test=window",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=short_pulse +seed=1",
      "+test=reg_reset_lag +reg_period_ns=10.03",
      "+test=reg_reset_held +seed=1",
      "+test=workload",
      "+test=aligned"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "iqe_lane",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/iqe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_mpostings_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
