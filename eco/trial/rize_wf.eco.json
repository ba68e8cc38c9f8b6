{
 "level": "rize_wf",
 "generated_by": "scripts/eco/derive_patch.py, generated from build/fr/trial/rize_wf/synth/rize_wf.v and build/fr/rize_wf/final/rize_wf.def; do not edit",
 "nets": [
  "eco_n1",
  "eco_n2",
  "eco_n3",
  "eco_n4",
  "eco_n5",
  "eco_n6"
 ],
 "connect": [
  [
   "spare_w3_inv_0",
   "A",
   "_08794_"
  ],
  [
   "spare_w3_inv_0",
   "Y",
   "eco_n1"
  ],
  [
   "spare_w3_nor2_0",
   "A",
   "spare_w3_dff_clk_fabric_1_q"
  ],
  [
   "spare_w3_nor2_0",
   "B",
   "eco_n1"
  ],
  [
   "spare_w3_nor2_0",
   "Y",
   "eco_n2"
  ],
  [
   "spare_w3_inv_1",
   "A",
   "_08793_"
  ],
  [
   "spare_w3_inv_1",
   "Y",
   "eco_n3"
  ],
  [
   "spare_w3_nor2_1",
   "A",
   "spare_w3_dff_clk_fabric_0_q"
  ],
  [
   "spare_w3_nor2_1",
   "B",
   "eco_n3"
  ],
  [
   "spare_w3_nor2_1",
   "Y",
   "eco_n4"
  ],
  [
   "spare_w3_mux2_0",
   "A0",
   "spare_w3_dff_clk_fabric_0_q"
  ],
  [
   "spare_w3_mux2_0",
   "A1",
   "net584"
  ],
  [
   "spare_w3_mux2_0",
   "S",
   "_07039_"
  ],
  [
   "spare_w3_mux2_0",
   "X",
   "eco_n5"
  ],
  [
   "spare_w3_mux2_1",
   "A0",
   "spare_w3_dff_clk_fabric_1_q"
  ],
  [
   "spare_w3_mux2_1",
   "A1",
   "net585"
  ],
  [
   "spare_w3_mux2_1",
   "S",
   "_07039_"
  ],
  [
   "spare_w3_mux2_1",
   "X",
   "eco_n6"
  ],
  [
   "spare_w3_dff_clk_fabric_0",
   "D",
   "eco_n5"
  ],
  [
   "spare_w3_cg_clk_fabric",
   "GATE",
   "spare_w3_hi"
  ],
  [
   "spare_w3_dff_clk_fabric_1",
   "D",
   "eco_n6"
  ],
  [
   "u_cfg_xfer.beam_order_change$_DFF_PN0_",
   "D",
   "eco_n2"
  ],
  [
   "u_cfg_xfer.marker_change$_DFF_PN0_",
   "D",
   "eco_n4"
  ]
 ],
 "registers": {
  "u_ahb_regs.error_mask[0]": "spare_w3_dff_clk_fabric_0",
  "u_ahb_regs.error_mask[1]": "spare_w3_dff_clk_fabric_1"
 }
}
