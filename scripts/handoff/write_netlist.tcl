# FINAL LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# NETLIST WITH SUPPLIES AND PHYSICAL CELLS
write_verilog -include_pwr_gnd $::env(NETLIST)
