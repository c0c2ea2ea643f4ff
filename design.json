{
  "top": "rdch_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "adc_clk0",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "adc_clk1",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "adc_clk2",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "adc_clk3",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fmt_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdch_top_tb",
    "files": [
      "tb/rdch_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=adc_reset +groups=03",
      "+test=adc_reset +groups=32",
      "+test=fmt_reset",
      "+test=stall",
      "+test=tracks",
      "+test=turnaround",
      "+test=velocity",
      "+test=registers",
      "+test=release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdch_model.py",
  "macros": [
    "sram_128x64_2clk",
    "fakeram_256x64",
    "rdch_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdch_top/config.mk",
    "sdc": [
      "constraints/rdch_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
