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
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "build/eco3/src/tb/edu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases/",
      "+test=random_quadrants +cases=build/eco3/src/tests/cases/",
      "+test=lines +cases=build/eco3/src/tests/cases/",
      "+test=drain +cases=build/eco3/src/tests/cases/",
      "+test=banks +cases=build/eco3/src/tests/cases/",
      "+test=registers +cases=build/eco3/src/tests/cases/",
      "+test=reset_core +cases=build/eco3/src/tests/cases/",
      "+test=reset_axil +cases=build/eco3/src/tests/cases/",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/eco3/src/tests/cases/",
      "+test=stalls +seed=2 +cases=build/eco3/src/tests/cases/",
      "+test=collisions +cases=build/eco3/src/tests/cases/",
      "+test=reset_axil +axil_period_ns=5 +cases=build/eco3/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/edu_model.py",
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
