# CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Functional mode keeps the reset synchronizer in the path.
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

# BOUNDARY PORTS
# Every partition port, the scan hops included, is driven by a top flop or drives top flops.
# The 8.083 ns left of the period after setup uncertainty is split about evenly, 4.0 ns outside
# for the top flop and the band hop of up to 1.6 mm, and 4.08 ns inside for the port wiring and
# the port register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set boundary_inputs [get_ports {in_valid in_data* in_first_gate in_first_pulse in_commit cfg_valid cfg_addr* cfg_data* out_ready scan_in*}]
set boundary_outputs [get_ports {in_ready sts_idle out_valid out_data* out_last out_first scan_out*}]
set_input_delay {*}$core -max 4.0 $boundary_inputs
set_input_delay {*}$core -min 0.0 $boundary_inputs
set_output_delay {*}$core -max 4.0 $boundary_outputs
set_output_delay {*}$core -min 0.0 $boundary_outputs

# RESET
# rst_core_n is asynchronous and reaches only the reset synchronizer. It is bounded by the same
# 4.0 ns as the boundary ports instead of a clocked budget.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous source has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]
