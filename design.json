{
  "top": "yerres_sched",
  "files": [
    "rtl/yerres_pkg.sv",
    "rtl/address_map.sv",
    "rtl/bank_timers.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_test_mux.sv",
    "rtl/command_out.sv",
    "rtl/config_shadow.sv",
    "rtl/down_counter.sv",
    "rtl/pass_through.sv",
    "rtl/pick.sv",
    "rtl/rate_switch.sv",
    "rtl/refresh.sv",
    "rtl/register_file.sv",
    "rtl/request_queue.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_32x46.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/yerres_sched.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lo",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yerres_sched_tb",
    "files": [
      "tb/bench_log.sv",
      "tb/yerres_tb_pkg.sv",
      "tb/clock_source.sv",
      "tb/register_master.sv",
      "tb/request_driver.sv",
      "tb/record_sink.sv",
      "tb/command_monitor.sv",
      "tb/clock_monitor.sv",
      "tb/dram_checker.sv",
      "tb/scoreboard.sv",
      "tb/pass_through_check.sv",
      "tb/yerres_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=rate_switch",
      "+test=reset_fab",
      "+test=reset_mc",
      "+test=reset_cfg",
      "+test=random",
      "+test=refresh",
      "+test=registers",
      "+test=directed",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scoreboard.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LPDDR2 vs LPDDR3"
    ]
  }
}
