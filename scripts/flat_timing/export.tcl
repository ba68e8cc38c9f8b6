# INPUTS
foreach name {LAYOUT_ODB EXPORT_DIR SLOW_LIBS FAST_LIBS PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "export: $name is not set"
    exit 1
  }
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out $::env(EXPORT_DIR)
file mkdir $out/layout $out/parasitics

# NETLIST AND DEF
write_verilog $out/layout/netlist.v
write_def $out/layout/layout.def

# ESTIMATED PARASITICS
# The wire estimate of the placement stands in for extraction until the layout
# is routed. The slow and fast corner names follow the extracted files.
define_corners slow_1p08V_125C fast_1p32V_m40C
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow_1p08V_125C $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast_1p32V_m40C $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  set written $out/parasitics/estimate_$corner.spef
  if { ![file exists $written] } {
    puts "export: no parasitics written for $corner"
    exit 1
  }
  file rename -force $written $out/parasitics/$corner.spef
}
puts "export: [llength [$block getInsts]] instances from $::env(LAYOUT_ODB)"
