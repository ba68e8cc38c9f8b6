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

# BOUNDARY REGISTERS
# The view's clock tree path is the tree's latest register. A top that
# balances its own registers against the registers at the partition's ports
# also needs how much earlier those arrive, by late arrival at their clock
# pins, which goes into a file beside the view.
if { $stage >= 4 } {
  set boundary [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set boundary [get_full_name $cell] 1
  }
  set latest {}
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set register [get_cells -of_objects $pin]
    if { [string match RM_* [get_property $register ref_name]] } {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if { ![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
      continue
    }
    if { $latest eq {} || $late > $latest } {
      set latest $late
    }
    if { [dict exists $boundary [get_full_name $register]] } {
      set sum [expr { $sum + $late }]
      incr count
    }
  }
  if { $count == 0 } {
    error "views: no boundary register with a clock arrival"
  }
  set handle [open [file rootname $::env(VIEW_OUT)].boundary w]
  puts $handle [format "latest %.4f boundary_mean %.4f boundary_registers %d" $latest [expr { $sum / $count }] $count]
  close $handle
}

set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$::env(VIEW_KIND) -cell_name $cell $::env(VIEW_OUT)
