{
  "top": "gmme_tile",
  "files": [
    "rtl/gmme_pkg.sv",
    "rtl/gmme_clock_gate.sv",
    "rtl/gmme_tile_skid.sv",
    "rtl/gmme_mac.sv",
    "rtl/gmme_reducer.sv",
    "rtl/gmme_drain.sv",
    "rtl/gmme_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gmme_tile_tb",
    "files": [
      "tb/gmme_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +row=0 +seed=1",
      "+test=operands +row=1 +seed=2",
      "+test=extremes +row=2 +seed=3",
      "+test=early +row=3 +seed=4",
      "+test=late +row=1 +seed=5",
      "+test=late +row=3 +seed=6",
      "+test=gaps +row=2 +seed=7",
      "+test=stalls +row=0 +seed=8",
      "+test=stalls +row=2 +seed=9",
      "+test=backtoback +row=1 +seed=10",
      "+test=reset +row=0 +seed=11",
      "+test=reset +row=3 +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/gmme_tile_func.sdc"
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