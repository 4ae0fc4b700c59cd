{
  "top": "layer_engine",
  "files": [
    "rtl/car_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_entry.sv",
    "rtl/engine_group.sv",
    "rtl/engine_merge.sv",
    "rtl/layer_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "layer_engine_tb",
    "files": [
      "tb/car_model_pkg.sv",
      "tb/layer_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=overflow",
      "+test=abutting",
      "+test=flush",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/car_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/layer_engine.tcl",
    "sdc": [
      "constraints/layer_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
