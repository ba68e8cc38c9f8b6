level: rize_wf
changed registers: u_cfg_xfer.beam_order_change u_cfg_xfer.marker_change
new registers: u_ahb_regs.error_mask[0] u_ahb_regs.error_mask[1]
trial cells in the cones: _17291_ (sg13g2_nor2_1) _17289_ (sg13g2_nor2_1) _17158_ (sg13g2_mux2_1) _17159_ (sg13g2_mux2_1)
spare gates: 2 nor2, 2 mux2, 2 inv
spare flops: u_ahb_regs.error_mask[0] on spare_w3_dff_clk_fabric_0, u_ahb_regs.error_mask[1] on spare_w3_dff_clk_fabric_1
spares from: layout
clusters: w3
centre of the change: 142.1 1053.5 um, cluster centre 322.5 um away
self-check: the patched layout's register inputs equal the trial netlist's on 4096 random patterns over register outputs and inputs, which is no proof
