# PORT EDGES
# Ports sit over the logic column, west of the SRAM column: inputs, configuration
# and status on the north edge, results on the south edge. Scan enters at the
# south-west corner and leaves at the south-east corner, toward the south band.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set core_east [expr { double([[$block getCoreArea] xMax]) / $dbu }]
set sram_width [expr { double([[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]) / $dbu }]
set column_east [expr { $core_east - $sram_width - $::env(MACRO_ROWS_HALO_X) }]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# NORTH EDGE
set west_end 20
set east_end [expr { $column_east - 20 }]
set data_end [expr { $west_end + 0.45 * ($east_end - $west_end) }]
set control_end [expr { $west_end + 0.55 * ($east_end - $west_end) }]

set input_ports [concat in_valid in_ready in_first_gate in_first_pulse in_commit [port_names in_data*]]
set_io_pin_constraint -region top:${west_end}-${data_end} -pin_names $input_ports -group -order
set_io_pin_constraint -region top:${data_end}-${control_end} \
  -pin_names {clk_core rst_core_n scan_mode scan_en}
set config_ports [concat cfg_valid [port_names cfg_addr*] [port_names cfg_data*] sts_idle]
set_io_pin_constraint -region top:${control_end}-${east_end} -pin_names $config_ports -group -order

# SOUTH EDGE
set_io_pin_constraint -region bottom:5-45 -pin_names [port_names scan_in*] -group -order
set output_ports [concat out_valid out_ready out_first out_last [port_names out_data*]]
set_io_pin_constraint -region bottom:60-${east_end} -pin_names $output_ports -group -order
set_io_pin_constraint -region bottom:[expr { $die_width - 45 }]-[expr { $die_width - 5 }] \
  -pin_names [port_names scan_out*] -group -order
