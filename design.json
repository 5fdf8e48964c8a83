{
  "top": "ola_top",
  "files": [
    "rtl/ola_pkg.sv",
    "rtl/ola_clock_gate.sv",
    "rtl/ola_sram_line.sv",
    "rtl/ola_sram_kernel.sv",
    "rtl/ola_sram_window.sv",
    "rtl/ola_sram_overlap.sv",
    "rtl/ola_tile_coef.sv",
    "rtl/ola_tile_compressor.sv",
    "rtl/ola_tile.sv",
    "rtl/ola_axi.sv",
    "rtl/ola_aclk_phase.sv",
    "rtl/ola_feeder.sv",
    "rtl/ola_coef_loader.sv",
    "rtl/ola_reduce.sv",
    "rtl/ola_apodize.sv",
    "rtl/ola_overlap.sv",
    "rtl/ola_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ola_tb",
    "files": [
      "tb/ola_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=saturate",
      "+test=axi +seed=4",
      "+test=axi +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axi +seed=7",
      "+test=reset_commit +seed=8",
      "+test=clip +seed=9",
      "+test=wrap +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ola_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "ola_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "zone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
