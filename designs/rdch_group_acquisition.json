{
  "top": "rdch_group",
  "files": [
    "build/eco/acquisition/rtl/rdch_group.v",
    "build/eco/acquisition/rtl/rdch_sample_fifo.v",
    "build/eco/acquisition/rtl/rdch_interp.v",
    "build/eco/acquisition/rtl/rdch_equalizer.v",
    "build/eco/acquisition/rtl/rdch_agc.v",
    "build/eco/acquisition/rtl/rdch_ted.v",
    "build/eco/acquisition/rtl/rdch_loop_filter.v",
    "build/eco/acquisition/rtl/rdch_track_ring.v",
    "build/eco/acquisition/rtl/rdch_sync.v",
    "build/eco/acquisition/rtl/rdch_reset_sync.v",
    "build/eco/acquisition/rtl/rdch_reset_exchange.v",
    "build/eco/acquisition/rtl/rdch_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "adc_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdch_top_tb",
    "files": [
      "build/eco/acquisition/rtl/rdch_top.v",
      "build/eco/acquisition/rtl/rdch_velocity.v",
      "build/eco/acquisition/rtl/rdch_deskew_wr.v",
      "build/eco/acquisition/rtl/rdch_deskew_lvl.v",
      "build/eco/acquisition/rtl/rdch_deskew_tree.v",
      "build/eco/acquisition/rtl/rdch_deskew_rd.v",
      "build/eco/acquisition/rtl/rdch_coef_store.v",
      "build/eco/acquisition/rtl/rdch_coef_sequencer.v",
      "build/eco/acquisition/rtl/rdch_axi_regs.v",
      "build/eco/acquisition/rtl/rdch_axi_bridge.v",
      "build/eco/acquisition/rtl/rdch_ram_deskew.v",
      "build/eco/acquisition/rtl/rdch_ram_coef.v",
      "views/sram_128x64_2clk.v",
      "tb/rdch_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_group0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=adc_reset +groups=01,32",
      "+test=fmt_reset",
      "+test=stall",
      "+test=tracks",
      "+test=turnaround",
      "+test=velocity",
      "+test=registers",
      "+test=release",
      "+test=acquisition"
    ],
    "defines": {
      "CASE_ROOT": "\"tests/cases/acquisition\""
    },
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "model/rdch_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdch_group/config.mk",
    "sdc": [
      "constraints/rdch_group_func.sdc"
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