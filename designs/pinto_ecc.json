{
  "top": "pinto_ecc",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/ecc_correct64.v",
    "rtl/common/ecc_encode64.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_bit.v",
    "rtl/common/sync_gray.v",
    "rtl/lane/ecc_lane.v",
    "rtl/lane/lane_cache.v",
    "rtl/lane/lane_command.v",
    "rtl/lane/lane_expect_queue.v",
    "rtl/lane/lane_issue.v",
    "rtl/lane/lane_link.v",
    "rtl/lane/lane_link_dfi.v",
    "rtl/lane/lane_read_buffer.v",
    "rtl/lane/lane_read_capture.v",
    "rtl/lane/lane_request.v",
    "rtl/lane/lane_return.v",
    "rtl/lane/lane_write_buffer.v",
    "rtl/lane/lane_write_drive.v",
    "rtl/lane/lane_wrlat_sync.v",
    "rtl/top/command_stage.v",
    "rtl/top/config_registers.v",
    "rtl/top/correct_pipe.v",
    "rtl/top/lock_table.v",
    "rtl/top/pinto_ecc.v",
    "rtl/top/request_mux.v",
    "rtl/top/request_stage.v",
    "rtl/top/response_stage.v",
    "rtl/top/scrub_channel.v",
    "rtl/top/scrub_control.v",
    "rtl/top/staging_bank.v",
    "rtl/top/staging_ram.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_dfi0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi4",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi5",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi6",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_dfi7",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfi0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfi7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinto_ecc_tb",
    "files": [
      "tb/pinto_ecc_tb_pkg.sv",
      "tb/pinto_ecc_tb.sv",
      "rtl/models/fakeregfile_128x64.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_random",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_dfi",
      "+test=collisions",
      "+test=errors",
      "+test=scrub",
      "+test=wrlat_change",
      "+test=registers",
      "+test=full",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/transactions.py",
  "macros": [
    "fakeregfile_128x64",
    "ecc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/pinto_ecc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
