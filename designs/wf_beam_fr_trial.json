{
  "top": "wf_beam",
  "files": [
    "rtl/wf_pkg.sv",
    "rtl/wf_pipe_reg.sv",
    "rtl/wf_sync2.sv",
    "rtl/wf_rst_sync.sv",
    "rtl/wf_rst_level.sv",
    "rtl/wf_clk_gate.sv",
    "rtl/wf_sram_512x64.sv",
    "build/fr/trial/rtl/wf_cfg_regs.sv",
    "rtl/wf_ens_buf.sv",
    "rtl/wf_gate_seq.sv",
    "rtl/wf_proj.sv",
    "rtl/wf_order_sel.sv",
    "rtl/wf_recon.sv",
    "build/fr/trial/rtl/wf_autocorr.sv",
    "build/fr/trial/rtl/wf_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "defines": [
    "WF_NUM_MACS=2"
  ],
  "bench": {
    "top": "rize_wf_tb",
    "files": [
      "rtl/wf_ahb_regs.sv",
      "rtl/wf_cfg_xfer.sv",
      "rtl/wf_dist.sv",
      "rtl/wf_merge.sv",
      "rtl/rize_wf.sv",
      "tb/rize_wf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=odd_length",
      "+test=order_switch",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=enable_toggle",
      "+test=line_errors",
      "+test=length_step"
    ],
    "seconds": 40,
    "defines": [
      "WF_NUM_MACS=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wf_beam_fr/config.mk",
    "sdc": [
      "constraints/wf_beam_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
