{
  "top": "dfb",
  "files": [
    "rtl/dfb_pkg.sv",
    "rtl/dfb.sv",
    "rtl/dfb_acc.sv",
    "rtl/dfb_apb.sv",
    "rtl/dfb_clock_gate.sv",
    "rtl/dfb_det.sv",
    "rtl/dfb_fft.sv",
    "rtl/dfb_fft_stage.sv",
    "rtl/dfb_fft_twiddle.sv",
    "rtl/dfb_in.sv",
    "rtl/dfb_mix.sv",
    "rtl/dfb_mix_sine.sv",
    "rtl/dfb_mult.sv",
    "rtl/dfb_pfb.sv",
    "rtl/dfb_rd.sv",
    "rtl/dfb_regs.sv",
    "rtl/dfb_reset_sync.sv",
    "rtl/dfb_seq.sv",
    "rtl/dfb_sram_256x32.sv",
    "rtl/dfb_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfb_tb",
    "files": [
      "tb/dfb_tb_model.sv",
      "tb/dfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=flags",
      "+test=config",
      "+test=coef",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=min_reset +verilator+rand+reset+2 +verilator+seed+11 +apb_drift_ns=0.037",
      "+test=random +seed=3 +apb_phase_ns=21.77",
      "+test=random +seed=8 +apb_phase_ns=33.1 +verilator+rand+reset+1",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfb_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
