{
  "top": "westbury_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/fma32.v",
    "rtl/reciprocal_seed.v",
    "rtl/divide_engine.v",
    "rtl/group_state.v",
    "rtl/attribute_engine.v",
    "rtl/westbury_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "westbury_tb",
    "files": [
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
      "rtl/westbury.v",
      "tb/westbury_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/westbury_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
