{
  "top": "bolson_hvx",
  "files": [
    "rtl/hvx_pkg.sv",
    "rtl/hvx_clock_gate.sv",
    "rtl/hvx_rst_stage.sv",
    "rtl/hvx_valid_pipe.sv",
    "rtl/hvx_in_regs.sv",
    "rtl/hvx_hdr_delay.sv",
    "rtl/hvx_slot_decode.sv",
    "rtl/hvx_xbar.sv",
    "rtl/hvx_alu.sv",
    "rtl/hvx_result.sv",
    "rtl/hvx_write_ctrl.sv",
    "rtl/hvx_merge.sv",
    "rtl/hvx_config_words.sv",
    "rtl/hvx_ring_stop.sv",
    "rtl/hvx_tile.sv",
    "rtl/hvx_sync.sv",
    "rtl/hvx_reset_sync.sv",
    "rtl/hvx_test_ctrl.sv",
    "rtl/hvx_ingress.sv",
    "rtl/hvx_egress.sv",
    "rtl/hvx_drain_ctrl.sv",
    "rtl/hvx_ring_master.sv",
    "rtl/bolson_hvx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bolson_hvx_tb",
    "files": [
      "tb/hvx_ref_pkg.sv",
      "tb/bolson_hvx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=parity",
      "+test=ring",
      "+test=release_write",
      "+test=early_release",
      "+test=hold_edge",
      "+test=ack_edge",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hvx_model.py",
  "macros": [
    "hvx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bolson_hvx.cfg.tcl",
    "sdc": [
      "constraints/bolson_hvx_func.sdc"
    ]
  },
  "goal": {
    "figure": "vector_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
