{
  "top": "echo_canceller",
  "files": [
    "rtl/echo_canceller_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/history_ram.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_transfer.sv",
    "rtl/control_registers.sv",
    "rtl/group_activity.sv",
    "rtl/history_memory.sv",
    "rtl/alignment.sv",
    "rtl/tap_products.sv",
    "rtl/replica_filter.sv",
    "rtl/phase_nco.sv",
    "rtl/rotator.sv",
    "rtl/canceller.sv",
    "rtl/phase_loop.sv",
    "rtl/lms_update.sv",
    "rtl/echo_power.sv",
    "rtl/echo_canceller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "echo_canceller_tb",
    "files": [
      "tb/echo_canceller_model_pkg.sv",
      "tb/echo_canceller_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=convergence +seed=2",
      "+test=phase_loop +seed=3",
      "+test=dsp_reset +seed=4",
      "+test=hclk_reset +seed=5",
      "+test=delay_limits +seed=6",
      "+test=gaps +seed=7",
      "+test=ahb_errors +seed=8",
      "+test=enable +seed=9",
      "+test=snapshot +seed=10",
      "+test=convergence +seed=11",
      "+test=gaps +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/echo_canceller_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Echo cancellation for full duplex coherent links",
      "Advances in coherent detection algorithms"
    ]
  }
}
