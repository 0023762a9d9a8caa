{
  "top": "acq_corr",
  "files": [
    "rtl/common/acq_pkg.sv",
    "rtl/common/acq_clock_gate.sv",
    "rtl/common/acq_sram_256x64.sv",
    "rtl/corr/*.sv"
  ],
  "inc": [],
  "defines": [
    "ACQ_GRADE_150"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hackberry_acq_tb",
    "instance": "dut.u_corr0",
    "files": [
      "rtl/common/acq_reset_sync.sv",
      "rtl/common/acq_sram_256x32.sv",
      "rtl/top/*.sv",
      "tb/models/*.v",
      "tb/hackberry_acq_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ACQ_GRADE_150"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=dwell_edges",
      "+case=back_to_back",
      "+case=readout_order",
      "+case=reset_mid",
      "+case=egress_hold",
      "+case=config",
      "+case=rounding",
      "+case=refine",
      "+case=stray",
      "+case=sequence",
      "+case=read_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/acq_corr_150.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hackberry-ACQ requirements",
      "Hackberry-ACQ specification",
      "Hackberry-ACQ interface"
    ]
  }
}
