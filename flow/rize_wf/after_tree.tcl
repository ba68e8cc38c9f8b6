source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPARE FLOPS AND CLOCK GATES
# Held from here on like the other spares. Held before the tree, they stop the tree builder, and
# before the port buffers, the buffering of scan_en.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] .. common report_timing.tcl]
