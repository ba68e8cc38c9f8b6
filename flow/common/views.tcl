# PARTITION VIEWS
# One view a session: the abstract, or the timing view of the one corner whose
# Liberty is read. With several corners loaded, the fast view took the slow
# clock-to-output and hid hold misses at the top.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

if { $::env(VIEW_KIND) eq "abstract" } {
  # Every layer that the level uses is closed over its whole outline, because
  # before routing the database holds none of its signal wires. The TopMetal1
  # supply stripes stay pins, for the stripes above to join.
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}

# The port budgets follow the tree once it is built
set stage [lindex [split [file tail $::env(VIEW_SOURCE)] _] 0]
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views take the extracted parasitics, earlier ones the placement estimate
set spef [file rootname $::env(VIEW_SOURCE)].spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { $stage >= 6 } {
  error "views: no parasitics at $spef for the routed partition"
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$::env(VIEW_KIND) -cell_name $cell $::env(VIEW_OUT)
