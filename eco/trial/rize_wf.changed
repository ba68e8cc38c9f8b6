u_ahb_regs.error_mask[0]
u_ahb_regs.error_mask[1]
u_cfg_xfer.beam_order_change
u_cfg_xfer.marker_change
