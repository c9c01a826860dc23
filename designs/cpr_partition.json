{
  "top": "cpr_partition",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_partition.sv",
    "rtl/cpr_sample_ram.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_interpolator.sv",
    "rtl/cpr_em_stage.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_soft_decision.sv",
    "rtl/cpr_vectoring.sv",
    "rtl/cpr_ma_filter.sv",
    "rtl/cpr_delay.sv",
    "rtl/cpr_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/cpr_multiplier.sv",
      "rtl/cpr_divider.sv",
      "rtl/cpr_input_stage.sv",
      "rtl/cpr_pilot_extract.sv",
      "rtl/cpr_kalman_smoother.sv",
      "rtl/cpr_block_scheduler.sv",
      "rtl/cpr_output_stage.sv",
      "rtl/cpr_config_calc.sv",
      "rtl/cpr_ahb_slave.sv",
      "rtl/cpr_config_sync.sv",
      "rtl/cpr_status_sync.sv",
      "rtl/cpr_top.sv",
      "tb/cpr_model_pkg.sv",
      "tb/cpr_stim_pkg.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part_x0",
    "plusargs": [
      "+test=workload",
      "+test=spacing49",
      "+test=spacing199",
      "+test=commit_midtraffic",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_commit",
      "+test=short_frames",
      "+test=drift",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cpr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_partition/config.mk",
    "sdc": [
      "constraints/cpr_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Experimental Demonstration of Multi-Pilot Aided Carrier Phase Estimation for DP-64QAM and DP-256QAM"
    ]
  }
}