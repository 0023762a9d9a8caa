{
  "top": "hackberry_acq",
  "files": [
    "rtl/common/acq_pkg.sv",
    "rtl/common/acq_clock_gate.sv",
    "rtl/common/acq_sram_256x64.sv",
    "rtl/corr/*.sv",
    "rtl/common/acq_reset_sync.sv",
    "rtl/common/acq_sram_256x32.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hackberry_acq_tb",
    "files": ["tb/models/*.v", "tb/hackberry_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "acq_corr"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/hackberry_acq.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hackberry-ACQ requirements", "Hackberry-ACQ specification", "Hackberry-ACQ interface"]}
}
