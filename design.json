{
  "top": "westbury",
  "files": [
    "rtl/clock_gate.v",
    "rtl/fma32.v",
    "rtl/reciprocal_seed.v",
    "rtl/divide_engine.v",
    "rtl/group_state.v",
    "rtl/attribute_engine.v",
    "rtl/westbury_tile.v",
    "rtl/sync_2ff.v",
    "rtl/reset_control.v",
    "rtl/reg_port.v",
    "rtl/quad_queue.v",
    "rtl/coef_ram.v",
    "rtl/coef_store.v",
    "rtl/feeder.v",
    "rtl/result_deskew.v",
    "rtl/out_ram.v",
    "rtl/output_buffer.v",
    "rtl/westbury.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "westbury_tb",
    "files": [
      "tb/westbury_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=sizes",
      "+test=backpressure",
      "+test=kill",
      "+test=edge",
      "+test=reset",
      "+test=regs",
      "+test=minimum",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arith"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/westbury_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "westbury_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/westbury.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kclock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
