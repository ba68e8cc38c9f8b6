# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# CLOCK CROSSINGS
# clk_core and clk_fabric are asynchronous, and every crossing ends in a synchronizer or in a
# register held until a synchronized request selects it. One clk_core period bounds each path,
# so held data has settled before the request is seen on either side.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same bound in the other direction, for the request, acknowledge and reset-level synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# HRESETn also sets the capture flop of the fabric-reset level in clk_core. The bound adds the
# 4.0 ns inside that rst_core_n gets to the 11 ns that the system takes to bring the reset.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# MODE
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]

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

# BEAMFORMER INPUT AND RESULT OUTPUT
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {bf_valid bf_data* bf_beam* bf_first_gate bf_first_pulse res_ready}]
set core_outputs [get_ports {bf_ready res_valid res_data* res_last res_first}]
set_input_delay {*}$core -max 3.3 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 3.3 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AHB-LITE
# rst_fabric_n is HRESETn, released by the system on clk_fabric from across the die like the bus.
set fabric [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fabric_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 11.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 11.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# SCAN PORTS
# The chains take the budgets of their domain's interface. Chains 0 to 3 run on clk_core and
# chain 4 on clk_fabric.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 3.3 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.3 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 11.0 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 11.0 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[4]}]

# CORE RESET
# rst_core_n is asynchronous. Its only loads are the reset synchronizers at the top and in each
# partition and the capture flop of the core-reset level in clk_fabric. The top's share of the
# path to a partition pin is 4.0 ns, as the partition takes the other 4.0 ns.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous source has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]
