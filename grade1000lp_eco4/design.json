{
  "top": "moberly_rmc",
  "files": [
    "build/grade1000lp_eco4/rtl/rmc_reset_sync.sv",
    "build/grade1000lp_eco4/rtl/rmc_sync.sv",
    "build/grade1000lp_eco4/rtl/rmc_clock_gate.sv",
    "build/grade1000lp_eco4/rtl/rmc_ram_clock_gates.sv",
    "build/grade1000lp_eco4/rtl/rmc_ram_128x64.sv",
    "build/grade1000lp_eco4/rtl/rmc_ingress.sv",
    "build/grade1000lp_eco4/rtl/rmc_lane_staging.sv",
    "build/grade1000lp_eco4/rtl/rmc_lane.sv",
    "build/grade1000lp_eco4/rtl/rmc_stall.sv",
    "build/grade1000lp_eco4/rtl/rmc_merge_queue.sv",
    "build/grade1000lp_eco4/rtl/rmc_accumulate.sv",
    "build/grade1000lp_eco4/rtl/rmc_divider.sv",
    "build/grade1000lp_eco4/rtl/rmc_refit.sv",
    "build/grade1000lp_eco4/rtl/rmc_egress.sv",
    "build/grade1000lp_eco4/rtl/rmc_config.sv",
    "build/grade1000lp_eco4/rtl/moberly_rmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/grade1000lp_eco4/tb/rmc_ref_model.sv",
      "build/grade1000lp_eco4/tb/rmc_stimulus.sv",
      "build/grade1000lp_eco4/tb/moberly_rmc_tb.sv"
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
      "+test=burst",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade1000lp_eco4/tb/rmc_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade1000/func.sdc"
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
