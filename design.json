{
  "top": "gmme_top",
  "files": [
    "rtl/gmme_pkg.sv",
    "rtl/gmme_clock_gate.sv",
    "rtl/gmme_collector.sv",
    "rtl/gmme_convert.sv",
    "rtl/gmme_core_regs.sv",
    "rtl/gmme_drain.sv",
    "rtl/gmme_egress.sv",
    "rtl/gmme_ingress.sv",
    "rtl/gmme_mac.sv",
    "rtl/gmme_recon.sv",
    "rtl/gmme_recon_adder.sv",
    "rtl/gmme_recon_compressor.sv",
    "rtl/gmme_recon_digit.sv",
    "rtl/gmme_recon_fold.sv",
    "rtl/gmme_recon_product.sv",
    "rtl/gmme_recon_reduce.sv",
    "rtl/gmme_recon_stage.sv",
    "rtl/gmme_reducer.sv",
    "rtl/gmme_regs.sv",
    "rtl/gmme_reset_sync.sv",
    "rtl/gmme_sequencer.sv",
    "rtl/gmme_skew.sv",
    "rtl/gmme_skew_stage.sv",
    "rtl/gmme_skid.sv",
    "rtl/gmme_sram.sv",
    "rtl/gmme_sync.sv",
    "rtl/gmme_tile.sv",
    "rtl/gmme_tile_skid.sv",
    "rtl/gmme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmme_top_tb",
    "files": [
      "tb/gmme_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=backpressure",
      "+test=result_bursts",
      "+test=extremes",
      "+test=reset_skid",
      "+test=reset_drain",
      "+test=reset_edge",
      "+test=registers",
      "+test=tag_errors",
      "+test=cfg_reset",
      "+test=tag_starts +scan_shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmme_model.py",
  "macros": [
    "fakeram_256x128",
    "gmme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/gmme_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}