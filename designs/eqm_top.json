{
  "top": "eqm_top",
  "files": [
    "rtl/eqm_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/mem/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ilk_tx_clk0",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_tx_clk1",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_tx_clk2",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_tx_clk3",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_rx_clk0",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_rx_clk1",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_rx_clk2",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_rx_clk3",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "dn_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    },
    {
      "port": "dn_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_tx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eqm_tb",
    "files": [
      "tb/eqm_model_pkg.sv",
      "tb/eqm_stim_pkg.sv",
      "tb/eqm_tb.sv"
    ],
    "inc": [
      "tb/eqm_harness.svh"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_bursts",
      "+test=drr",
      "+test=xoff",
      "+test=one_cell",
      "+test=pool",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=link_reset,tx_reset",
      "+test=all_resets",
      "+test=registers",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eqm_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "eqm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eqm_top/config.mk",
    "sdc": [
      "constraints/eqm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
