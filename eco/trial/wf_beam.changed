u_autocorr.gate_amp_low
u_cfg_regs.amp_test_off
