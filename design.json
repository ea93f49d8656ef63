{
  "top": "txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_reset_ctrl.sv",
    "rtl/txs_cfg_port.sv",
    "rtl/txs_input.sv",
    "rtl/txs_dct8.sv",
    "rtl/txs_adst8.sv",
    "rtl/txs_adst4.sv",
    "rtl/txs_row_unit.sv",
    "rtl/txs_bank.sv",
    "rtl/txs_bank_if.sv",
    "rtl/txs_col_lane.sv",
    "rtl/txs_scorer.sv",
    "rtl/txs_pruner.sv",
    "rtl/txs_sequencer.sv",
    "rtl/txs_surv_lane.sv",
    "rtl/txs_quant_rate.sv",
    "rtl/txs_out_queue.sv",
    "rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "tb/txs_model_pkg.sv",
      "tb/txs_bench_pkg.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=settings",
      "+test=apply_idle",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=short_core_reset",
      "+test=ties",
      "+test=extremes",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+24",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/txs_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/txs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
