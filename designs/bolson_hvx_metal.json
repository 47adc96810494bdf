{
  "top": "bolson_hvx",
  "files": [
    "build/metal/src/rtl/hvx_pkg.sv",
    "build/metal/src/rtl/hvx_clock_gate.sv",
    "build/metal/src/rtl/hvx_rst_stage.sv",
    "build/metal/src/rtl/hvx_valid_pipe.sv",
    "build/metal/src/rtl/hvx_in_regs.sv",
    "build/metal/src/rtl/hvx_hdr_delay.sv",
    "build/metal/src/rtl/hvx_slot_decode.sv",
    "build/metal/src/rtl/hvx_xbar.sv",
    "build/metal/src/rtl/hvx_ones_add.sv",
    "build/metal/src/rtl/hvx_alu.sv",
    "build/metal/src/rtl/hvx_result.sv",
    "build/metal/src/rtl/hvx_write_ctrl.sv",
    "build/metal/src/rtl/hvx_merge.sv",
    "build/metal/src/rtl/hvx_config_words.sv",
    "build/metal/src/rtl/hvx_ring_stop.sv",
    "build/metal/src/rtl/hvx_tile.sv",
    "build/metal/src/rtl/hvx_sync.sv",
    "build/metal/src/rtl/hvx_reset_sync.sv",
    "build/metal/src/rtl/hvx_test_ctrl.sv",
    "build/metal/src/rtl/hvx_ingress.sv",
    "build/metal/src/rtl/hvx_egress.sv",
    "build/metal/src/rtl/hvx_drain_ctrl.sv",
    "build/metal/src/rtl/hvx_ring_master.sv",
    "build/metal/src/rtl/bolson_hvx.sv"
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
      "build/metal/src/tb/hvx_ref_pkg.sv",
      "build/metal/src/tb/bolson_hvx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=parity,add1c,mirror",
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
  "model": "build/metal/src/model/hvx_model.py",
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
