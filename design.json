{
  "top": "orinoco_qrd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/event_counter.sv",
    "rtl/carry_save_tree.sv",
    "rtl/inv_sqrt_table.sv",
    "rtl/inv_sqrt.sv",
    "rtl/row_scale.sv",
    "rtl/diag_update.sv",
    "rtl/offdiag_update.sv",
    "rtl/pivot_select.sv",
    "rtl/ctx_rf.sv",
    "rtl/factor.sv",
    "rtl/stream_in.sv",
    "rtl/gram_array.sv",
    "rtl/gram_buf.sv",
    "rtl/r_buf.sv",
    "rtl/stream_out.sv",
    "rtl/ring_node.sv",
    "rtl/orinoco_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "orinoco_qrd_tb",
    "files": [
      "tb/orinoco_qrd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=enable",
      "+test=ring",
      "+test=snapshot"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/orinoco_qrd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation Comparisons of the QR Decomposition for MIMO Detection",
      "Low Latency QRD Algorithm For Future Communication"
    ]
  }
}
