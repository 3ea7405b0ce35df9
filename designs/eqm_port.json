{
  "top": "eqm_port",
  "files": [
    "rtl/eqm_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ilk_tx_clk",
      "period_ns": 2.598,
      "target_ns": 2.598
    },
    {
      "port": "ilk_rx_clk",
      "period_ns": 2.598,
      "target_ns": 2.598
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ilk_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ilk_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eqm_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/mem/*.sv",
      "rtl/top/*.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eqm_port/config.mk",
    "sdc": [
      "constraints/eqm_port.func.sdc"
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
