{
  "top": "leveler",
  "files": [
    "rtl/leveler.sv",
    "rtl/burst_sequencer.sv",
    "rtl/cfg_ring.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_cell.sv",
    "rtl/dq_lane.sv",
    "rtl/fail_log.sv",
    "rtl/group_checker.sv",
    "rtl/group_fifo.sv",
    "rtl/lane_tracker.sv",
    "rtl/lane_update.sv",
    "rtl/leveler_core.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bist.sv",
    "rtl/sram_log.sv",
    "rtl/sram_state.sv",
    "rtl/status_port.sv",
    "rtl/strobe_path.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "dqs0",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "dqs1",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "dqs2",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "dqs3",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leveler_tb",
    "files": [
      "tb/board_group.sv",
      "tb/ring_host.sv",
      "tb/status_hold_check.sv",
      "tb/leveler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=one_group",
      "+test=log2k_fill",
      "+test=log2k_read",
      "+test=log2k_resets",
      "+test=log2k_bist_fault",
      "+test=train_fast",
      "+test=framing +corner=slow",
      "+test=commands",
      "+test=ring_state",
      "+test=resets"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "LEVELER_LOG_DEPTH": "2048",
      "LEVELER_LOG_2048": "1"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/leveler_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/leveler_log2k.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/log2k.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "LEVELER_LOG_DEPTH": "2048",
    "LEVELER_LOG_2048": "1"
  }
}