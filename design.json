{
  "top": "moberly_rmc",
  "files": [
    "rtl/rmc_reset_sync.sv",
    "rtl/rmc_sync.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_ram_128x64.sv",
    "rtl/rmc_ingress.sv",
    "rtl/rmc_lane_staging.sv",
    "rtl/rmc_lane.sv",
    "rtl/rmc_stall.sv",
    "rtl/rmc_merge_queue.sv",
    "rtl/rmc_accumulate.sv",
    "rtl/rmc_divider.sv",
    "rtl/rmc_refit.sv",
    "rtl/rmc_egress.sv",
    "rtl/rmc_config.sv",
    "rtl/moberly_rmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "moberly_rmc_tb",
    "files": [
      "tb/rmc_ref_model.sv",
      "tb/rmc_stimulus.sv",
      "tb/moberly_rmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coder",
      "+test=refit",
      "+test=marker",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=init",
      "+test=registers",
      "+test=resets",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rmc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
