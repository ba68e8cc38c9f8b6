# PORT EDGES
# The beamformer input enters at the centre of the north edge, over the input
# register, and results leave at the centre of the south edge. The register
# bus, the fabric clock, the fabric reset and scan come in on the west edge.
# The core reset enters beside clk_core at the north centre, because its raw
# level must reach every partition within 4 ns, and from the west edge the
# far partition is some 5.9 mm away.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set centre_x [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]
set result_x $centre_x
# A level may centre its beamformer ports and its result ports on the port
# centres of the strip outline in place of the die's centre.
if { [info exists ::env(STRIP_PORT_CENTRE)] } {
  set centre_x $::env(STRIP_PORT_CENTRE)
  set result_x $::env(STRIP_RESULT_CENTRE)
}
set die_height [expr { double([$die dy]) / $dbu }]

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Every port must fall into exactly one edge group below
set edge_groups {
  north {bf_* clk_core rst_core_n}
  south {res_*}
  west {ahb_* clk_fabric rst_fabric_n scan_*}
}
set grouped {}
foreach {edge patterns} $edge_groups {
  foreach pattern $patterns {
    lappend grouped {*}[port_names $pattern]
  }
}
set ungrouped {}
foreach port [port_names *] {
  if { [llength [lsearch -all -exact $grouped $port]] != 1 } {
    lappend ungrouped $port
  }
}
if { [llength $ungrouped] > 0 } {
  error "ports without exactly one edge: $ungrouped"
}

# NORTH EDGE
set input_ports [concat bf_valid bf_ready bf_first_gate bf_first_pulse [port_names bf_beam*] \
  [port_names bf_data*]]
set_io_pin_constraint -region top:[expr { $centre_x - 60 }]-[expr { $centre_x - 2 }] \
  -pin_names $input_ports -group -order
set_io_pin_constraint -region top:[expr { $centre_x - 2 }]-[expr { $centre_x + 6 }] \
  -pin_names {clk_core rst_core_n}

# SOUTH EDGE
set result_ports [concat res_valid res_ready res_last res_first [port_names res_data*]]
set_io_pin_constraint -region bottom:[expr { $result_x - 60 }]-[expr { $result_x + 60 }] \
  -pin_names $result_ports -group -order

# WEST EDGE
# Scan in the lower part, toward the south band where the chains run, the
# fabric clock and reset in the upper part, and the register bus between them.
set third [expr { $die_height / 3 }]
set_io_pin_constraint -region left:20-[expr { $third - 20 }] \
  -pin_names [concat scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -region left:[expr { $third + 20 }]-[expr { 2 * $third - 20 }] \
  -pin_names [concat ahb_hsel ahb_hready [port_names ahb_htrans*] ahb_hwrite [port_names ahb_hsize*] \
    [port_names ahb_haddr*] [port_names ahb_hwdata*] ahb_hreadyout ahb_hresp [port_names ahb_hrdata*]]
set_io_pin_constraint -region left:[expr { 2 * $third + 20 }]-[expr { $die_height - 20 }] \
  -pin_names {clk_fabric rst_fabric_n}
