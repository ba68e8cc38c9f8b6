# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# CLOCK CROSSINGS
# The chains are per clock domain, and the functional crossings keep their synchronizers in
# shift, so the clocks stay asynchronous with one shift period as the bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same bound in the other direction.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# MODE
# Scan mode bypasses the reset synchronizers, so both resets drive their flops from the pins.
set_case_analysis 1 [get_ports scan_mode]

# SPARE CLOCK GATES
# The timer takes the tied-low enable of a spare cluster's clock gate as a constant and stops the
# clock there, though the gate passes it in shift through its test enable. The spare flops would
# then launch unclocked paths into the scan inputs of their chain neighbours, so each such gate is
# timed open. In functional mode that only adds paths that never switch. A gate that a metal-only
# change has given a real enable keeps its own timing.
foreach enable [get_pins -quiet spare_*_cg_*/GATE] {
  if { [string match *_lo [get_full_name [get_nets -of_objects $enable]]] } {
    set_case_analysis 1 $enable
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FUNCTIONAL PORTS
# The functional budgets are kept at the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set core_inputs [get_ports {bf_valid bf_data* bf_beam* bf_first_gate bf_first_pulse res_ready}]
set core_outputs [get_ports {bf_ready res_valid res_data* res_last res_first}]
set_input_delay {*}$core -max 3.3 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 3.3 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 11.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 11.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# SCAN PORTS
# A quarter of the shift period each way. Chains 0 to 3 run on clk_core and chain 4 on clk_fabric.
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[4]}]

# SHIFT ENABLE AND RESETS
# scan_en and both resets reach flops of both domains in shift, so each is timed to both clocks.
set both_domain_inputs [get_ports {scan_en rst_core_n rst_fabric_n}]
set_input_delay {*}$core -max 10.0 $both_domain_inputs
set_input_delay {*}$core -min 0.0 $both_domain_inputs
set_input_delay {*}$fabric -max 10.0 -add_delay $both_domain_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $both_domain_inputs

# CORE-RESET CAPTURE
# The capture flop of the core-reset level in clk_fabric takes rst_core_n as the other domain's
# reset in every mode, asynchronously, and its two local stages resolve the release. The tester
# holds the resets steady while it shifts, so the release has no removal relation to clk_fabric
# here either, as in the functional mode.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_cfg_xfer.u_core_level.capture*/RESET_B}]
