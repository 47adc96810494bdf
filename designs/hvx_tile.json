{
  "top": "hvx_tile",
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
    "rtl/hvx_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hvx_tile_tb",
    "files": [
      "tb/hvx_ref_pkg.sv",
      "tb/hvx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=opcodes",
      "+test=merge",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ring",
      "+test=reset",
      "+test=test_mode_reset",
      "+test=cases",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hvx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hvx_tile.cfg.tcl",
    "sdc": [
      "constraints/hvx_tile_func.sdc"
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
