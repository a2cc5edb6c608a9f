{
  "top": "edu_top",
  "files": [
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/bank_ram.sv",
    "rtl/quad/quad_buffer.sv",
    "rtl/quad/quad_queue.sv",
    "rtl/quad/quad_bank.sv",
    "rtl/quad/quad_config.sv",
    "rtl/quad/quad_scorer.sv",
    "rtl/quad/quad_selector.sv",
    "rtl/quad/quad_router.sv",
    "rtl/quad/quad_drain.sv",
    "rtl/quad/edu_quad.sv",
    "rtl/top/synchronizer.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/top_skid_buffer.sv",
    "rtl/top/top_event_fifo.sv",
    "rtl/top/top_counter.sv",
    "rtl/top/top_line_tracker.sv",
    "rtl/top/top_event_ingress.sv",
    "rtl/top/top_update_crossbar.sv",
    "rtl/top/top_drain_merger.sv",
    "rtl/top/top_axil_slave.sv",
    "rtl/top/top_register_file.sv",
    "rtl/top/edu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axil_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edu_tb",
    "files": [
      "tb/edu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_quadrants",
      "+test=lines",
      "+test=drain",
      "+test=banks",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stalls +seed=2",
      "+test=collisions",
      "+test=reset_axil +axil_period_ns=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/edu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "edu_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/edu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
