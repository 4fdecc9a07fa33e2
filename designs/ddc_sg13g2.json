{
  "top": "gnss_ddc",
  "files": [
    "rtl/ddc_coeff_pkg.sv",
    "rtl/ddc_pkg.sv",
    "rtl/sg13g2/clock_gate.sv",
    "rtl/sg13g2/reset_sync.sv",
    "rtl/requantizer.sv",
    "rtl/carry_save_tree.sv",
    "rtl/lo_products.sv",
    "rtl/band_mixer.sv",
    "rtl/halfband_hb1.sv",
    "rtl/halfband_hb2.sv",
    "rtl/halfband_hb3.sv",
    "rtl/channel_fir.sv",
    "rtl/output_requantizer.sv",
    "rtl/lane_sequencer.sv",
    "rtl/ddc_lane.sv",
    "rtl/cmd_input.sv",
    "rtl/packet_decoder.sv",
    "rtl/ddc_regs.sv",
    "rtl/rsp_path.sv",
    "rtl/ddc_control.sv",
    "rtl/gnss_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_tb",
    "files": [
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lo_sweep",
      "+test=alternating",
      "+test=saturation",
      "+test=marks",
      "+test=commands",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_traffic",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=held_replies"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sg13g2.tcl",
    "sdc": [
      "constraints/sg13g2/ddc_func.sdc",
      "constraints/sg13g2/ddc_scan.sdc"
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
