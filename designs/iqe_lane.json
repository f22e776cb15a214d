{
  "top": "iqe_lane",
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
    "rtl/iqe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqe_lane_tb",
    "files": [
      "tb/iqe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=errors +cases=errors,inactive",
      "+test=random +seed=1 +cases=random_1,random_2,random_3,directed,coding",
      "+test=random +seed=2 +cases=random_1,random_2,random_3,directed,coding",
      "+test=random +seed=3 +cases=random_1,random_2,random_3,directed,coding",
      "+test=random +seed=4 +cases=errors,directed,errors",
      "+test=feature",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +cases=random_2,directed",
      "+test=edges",
      "+test=workload",
      "+test=aligned"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/iqe_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mpostings_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
