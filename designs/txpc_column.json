{
  "top": "txpc_column",
  "files": [
    "rtl/txpc_pkg.sv",
    "rtl/txpc.sv",
    "rtl/txpc_activity.sv",
    "rtl/txpc_apb_bridge.sv",
    "rtl/txpc_apb_regs.sv",
    "rtl/txpc_booth_recode.sv",
    "rtl/txpc_booth_rows.sv",
    "rtl/txpc_chain.sv",
    "rtl/txpc_clock_gate.sv",
    "rtl/txpc_cmd_handshake.sv",
    "rtl/txpc_coef_store.sv",
    "rtl/txpc_cordic.sv",
    "rtl/txpc_cordic_stage.sv",
    "rtl/txpc_core_regs.sv",
    "rtl/txpc_csa_tree.sv",
    "rtl/txpc_fir.sv",
    "rtl/txpc_horner_step.sv",
    "rtl/txpc_input_buffer.sv",
    "rtl/txpc_input_port.sv",
    "rtl/txpc_interpolator.sv",
    "rtl/txpc_nco.sv",
    "rtl/txpc_output_buffer.sv",
    "rtl/txpc_reset_sync.sv",
    "rtl/txpc_rotator.sv",
    "rtl/txpc_sram_128x64.sv",
    "rtl/txpc_sram_256x64.sv",
    "rtl/txpc_sync_bit.sv",
    "rtl/txpc_tie.sv",
    "rtl/txpc_timing_control.sv",
    "rtl/txpc_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "s_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txpc_column_tb",
    "files": [
      "tb/txpc_column_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency +gap_pct=10 +stall_pct=5",
      "+test=core_reset",
      "+test=reload",
      "+test=idle_load",
      "+test=apb_reset",
      "+test=wrap +stall_pct=2 +stall_max=600",
      "+test=stalls +stall1 +stall_pct=10",
      "+test=random +seed=7 +gap_pct=20 +stall_pct=15",
      "+test=slots",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txpc_model.py",
  "macros": [
    "txpc",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/txpc_column_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arbitrary-ratio sample rate conversion by B-spline interpolation for software defined radio, Section 3, Simplified B-Spline Implementation"
    ]
  }
}
