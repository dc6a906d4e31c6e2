{
  "top": "txpc",
  "files": [
    "build/lowpower/tree/rtl/txpc_pkg.sv",
    "build/lowpower/tree/rtl/txpc.sv",
    "build/lowpower/tree/rtl/txpc_activity.sv",
    "build/lowpower/tree/rtl/txpc_apb_bridge.sv",
    "build/lowpower/tree/rtl/txpc_apb_regs.sv",
    "build/lowpower/tree/rtl/txpc_booth_recode.sv",
    "build/lowpower/tree/rtl/txpc_booth_rows.sv",
    "build/lowpower/tree/rtl/txpc_chain.sv",
    "build/lowpower/tree/rtl/txpc_clock_gate.sv",
    "build/lowpower/tree/rtl/txpc_cmd_handshake.sv",
    "build/lowpower/tree/rtl/txpc_coef_store.sv",
    "build/lowpower/tree/rtl/txpc_cordic.sv",
    "build/lowpower/tree/rtl/txpc_cordic_stage.sv",
    "build/lowpower/tree/rtl/txpc_core_regs.sv",
    "build/lowpower/tree/rtl/txpc_csa_tree.sv",
    "build/lowpower/tree/rtl/txpc_fir.sv",
    "build/lowpower/tree/rtl/txpc_horner_step.sv",
    "build/lowpower/tree/rtl/txpc_input_buffer.sv",
    "build/lowpower/tree/rtl/txpc_input_port.sv",
    "build/lowpower/tree/rtl/txpc_interpolator.sv",
    "build/lowpower/tree/rtl/txpc_nco.sv",
    "build/lowpower/tree/rtl/txpc_output_buffer.sv",
    "build/lowpower/tree/rtl/txpc_reset_sync.sv",
    "build/lowpower/tree/rtl/txpc_rotator.sv",
    "build/lowpower/tree/rtl/txpc_sram_128x64.sv",
    "build/lowpower/tree/rtl/txpc_sram_256x64.sv",
    "build/lowpower/tree/rtl/txpc_sync_bit.sv",
    "build/lowpower/tree/rtl/txpc_tie.sv",
    "build/lowpower/tree/rtl/txpc_timing_control.sv"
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
    "top": "txpc_tb",
    "files": [
      "build/lowpower/tree/tb/txpc_tb.sv"
    ],
    "inc": [
      "build/lowpower/tree/tb"
    ],
    "data": [
      "build/lowpower/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +figures",
      "+test=reload",
      "+test=idle_load",
      "+test=core_reset +reset_sweep=core",
      "+test=apb_reset +reset_sweep=apb",
      "+test=latency +gap_pct=25 +max_latency=36",
      "+test=wrap +stall_pct=2 +stall_max=600",
      "+test=stalls +stall1 +stall_pct=10",
      "+test=registers +forward",
      "+test=slots",
      "+test=random +seed=7 +gap_pct=20 +stall_pct=15",
      "+test=output_stall"
    ],
    "defines": [
      "TXPC_CASES=\"build/lowpower/tree/tests/cases\""
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lowpower/tree/model/txpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/txpc_func.sdc"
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
