# PLACED NETLIST
read_db $::env(LAYOUT_ODB)
write_verilog $::env(NETLIST)

# EQUIVALENCE COPY
# The ports that the flow adds or rewires (scan outputs) are taken off a second
# copy, which the equivalence check compares with the RTL.
set block [ord::get_db_block]
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if { !$removed } {
  error "no port matches $::env(REMOVE_PORTS)"
}
write_verilog $::env(COMPARED_NETLIST)
