{
  "top": "pompano_rtx",
  "files": [
    "rtl/pompano_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/tx_port.sv",
    "rtl/reg_ring.sv",
    "rtl/time_base.sv",
    "rtl/conn_table.sv",
    "rtl/send_unit.sv",
    "rtl/ack_unit.sv",
    "rtl/rtt_bank.sv",
    "rtl/rtt_unit.sv",
    "rtl/ring_bank.sv",
    "rtl/bank_merge_engine.sv",
    "rtl/ring_xbar.sv",
    "rtl/slot_ram.sv",
    "rtl/drain_engine.sv",
    "rtl/drain_decision.sv",
    "rtl/timer_wheel.sv",
    "rtl/pompano_rtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_tx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pompano_rtx_tb",
    "files": [
      "model/pompano_rtx_model.sv",
      "tb/pompano_rtx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=drain_lap",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_ring",
      "+test=reuse",
      "+test=long_timeout",
      "+test=two_path",
      "+test=range",
      "+test=loss_ready",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pompano_rtx_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_send_interval_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
