{
  "top": "hvx_tile",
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
    "build/metal/src/rtl/hvx_tile.sv"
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
      "build/metal/src/tb/hvx_ref_pkg.sv",
      "build/metal/src/tb/hvx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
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
      "+test=cases +case_dir=build/metal/src/tests/cases",
      "+test=workload",
      "+test=add1c",
      "+test=never"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/hvx_model.py",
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
