{
  "top": "quilotoa_rab",
  "files": [
    "rtl/rab_sync.sv",
    "rtl/rab_reset_sync.sv",
    "rtl/rab_clock_gate.sv",
    "rtl/rab_scan_mux.sv",
    "rtl/rab_clock_mux.sv",
    "rtl/rab_cdc_fifo.sv",
    "rtl/rab_plane_rx.sv",
    "rtl/rab_read_bridge.sv",
    "rtl/rab_event_sync.sv",
    "rtl/rab_regs.sv",
    "rtl/rab_bank.sv",
    "rtl/rab_write_xbar.sv",
    "rtl/rab_context_array.sv",
    "rtl/rab_dispatch.sv",
    "rtl/rab_core.sv",
    "rtl/quilotoa_rab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_hi",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pll_lo",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "clk_fab",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quilotoa_rab_tb",
    "files": [
      "model/rab_model.sv",
      "tb/quilotoa_rab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,window_edge,frontier_steps +seed=2",
      "+test=rate_switch,rate_drift +seed=3",
      "+test=core_reset,reset_first_cycle +seed=4",
      "+test=reset_start,fab_reset +seed=5",
      "+test=reset_sweep,reset_crossings +seed=6",
      "+test=errors,slot_race,drop_counts +seed=7",
      "+test=backpressure,held_check +seed=8",
      "+test=registers +seed=9",
      "+test=window +seed=10",
      "+test=backpressure +seed=11 +reduced",
      "+test=errors +seed=12 +reduced"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rab_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quilotoa_rab/setup.tcl",
    "sdc": [
      "sdc/quilotoa_rab_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
