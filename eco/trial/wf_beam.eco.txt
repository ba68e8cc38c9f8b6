level: wf_beam
changed registers: u_autocorr.gate_amp_low
new registers: u_cfg_regs.amp_test_off
trial cells in the cones: _66604_ (sg13g2_mux2_1) _66603_ (sg13g2_nor2b_1) _66619_ (sg13g2_mux2_1)
spare gates: 1 nor2, 2 mux2, 1 inv
spare flops: u_cfg_regs.amp_test_off on spare_c07_dff_clk_core_0
spares from: layout
clusters: c07
centre of the change: 741.8 323.2 um, cluster centre 618.6 um away
note: nearer clusters passed over, since their flops of clk_core are not on the reset of u_cfg_regs.amp_test_off: c02 c08 c03 c01 c04
self-check: the patched layout's register inputs equal the trial netlist's on 4096 random patterns over register outputs and inputs, which is no proof
