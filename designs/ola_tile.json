{
  "top": "ola_tile",
  "files": [
    "rtl/ola_pkg.sv",
    "rtl/ola_clock_gate.sv",
    "rtl/ola_tile_coef.sv",
    "rtl/ola_tile_compressor.sv",
    "rtl/ola_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ola_tb",
    "files": [
      "rtl/ola_sram_line.sv",
      "rtl/ola_sram_kernel.sv",
      "rtl/ola_sram_window.sv",
      "rtl/ola_sram_overlap.sv",
      "rtl/ola_axi.sv",
      "rtl/ola_feeder.sv",
      "rtl/ola_coef_loader.sv",
      "rtl/ola_reduce.sv",
      "rtl/ola_apodize.sv",
      "rtl/ola_overlap.sv",
      "rtl/ola_top.sv",
      "tb/ola_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=saturate",
      "+test=reset_core +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ola_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
