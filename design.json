{
  "top": "rae",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_sync.sv",
    "rtl/rae_icg.sv",
    "rtl/rae_sram_128x64.sv",
    "rtl/rae_resets.sv",
    "rtl/rae_ahb.sv",
    "rtl/rae_ingress.sv",
    "rtl/rae_matcher.sv",
    "rtl/rae_window_pipe.sv",
    "rtl/rae_active_windows.sv",
    "rtl/rae_fence.sv",
    "rtl/rae_message_table.sv",
    "rtl/rae_line_decision.sv",
    "rtl/rae_wait_list.sv",
    "rtl/rae_hazard_bank.sv",
    "rtl/rae_hazard.sv",
    "rtl/rae_payload.sv",
    "rtl/rae_read_issue.sv",
    "rtl/rae_read_tracker.sv",
    "rtl/rae_fp64_add.sv",
    "rtl/rae_lane.sv",
    "rtl/rae_alu.sv",
    "rtl/rae_writeback.sv",
    "rtl/rae_completion.sv",
    "rtl/rae_firmware_table.sv",
    "rtl/rae_event_queue.sv",
    "rtl/rae_regs.sv",
    "rtl/rae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rae_tb",
    "files": [
      "tb/rae_bench_pkg.sv",
      "tb/rae_bench_score.sv",
      "tb/rae_tb_mem.sv",
      "tb/rae_tb_ingress.sv",
      "tb/rae_tb_events.sv",
      "tb/rae_tb_ahb.sv",
      "tb/rae_tb_score.sv",
      "tb/rae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ops_vectors.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=onebeat",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflict",
      "+test=epochs",
      "+test=firmware",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=fp64"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rae_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rae.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
