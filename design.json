{
  "top": "emporia_eq",
  "files": [
    "rtl/eq_tables_pkg.sv",
    "rtl/eq_bank_pkg.sv",
    "rtl/bbpll.sv",
    "rtl/eq_sram_256x128.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_clock_mux.sv",
    "rtl/eq_clock_buf.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_config.sv",
    "rtl/eq_ingress.sv",
    "rtl/eq_symbol_buffer.sv",
    "rtl/eq_weight_banks.sv",
    "rtl/eq_weight_unit.sv",
    "rtl/eq_equalize.sv",
    "rtl/eq_sincos.sv",
    "rtl/eq_atan2.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_pilot_tracker.sv",
    "rtl/eq_prefetch.sv",
    "rtl/eq_readout.sv",
    "rtl/eq_erasure.sv",
    "rtl/eq_egress.sv",
    "rtl/emporia_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "emporia_eq_tb",
    "files": [
      "tb/emporia_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=drain_overlap",
      "+case=ready_random +ready=random +seed=1",
      "+case=backpressure +drops=1",
      "+case=blanking",
      "+case=config_midpacket",
      "+case=malformed",
      "+case=resets",
      "+case=resets +together +minimum +phase=2 +seed=2",
      "+case=resets +together +minimum +phase=5 +seed=3",
      "+case=tracking",
      "+case=small_plan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/emporia_eq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "bbpll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
