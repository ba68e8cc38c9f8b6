source [file join [file dirname [info script]] port_slacks.tcl]

# INPUTS
foreach name {LEVEL MODE CORNER NETLIST SPEF SDC LIBS RESULT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "read-back: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set result $::env(RESULT)
file delete -force $result [file rootname $result].ports.tsv
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    puts "read-back: missing input $file"
    exit 1
  }
}

# The extraction writes its corner into the capacitance unit (max RC is the
# nominal extraction at 1.12, min RC at 0.88), so the header tells a SPEF of
# one corner from another where the nets alone cannot.
set spef [open $::env(SPEF)]
set spef_unit ""
while { [gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line] } {
  if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
    set spef_unit "$value $unit"
  }
}
close $spef

# LIBRARIES, NETLIST, PARASITICS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# A driver without parasitics counts only where its net has a load: the
# extraction leaves out nets that drive nothing (unused inputs, unused
# partition outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  puts "read-back: no parasitic annotation report\n$annotation"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { $loads > 0 } {
    lappend unannotated $name
  }
}

# CONSTRAINTS
# The delivered constraints stand alone: they name no procedure of the sign-off
# command, and they propagate every clock through the routed tree themselves.
# The timer adds what sign-off adds: recovery, removal and clock gating checks.
set sdc [open $::env(SDC)]
set sdc_text [read $sdc]
close $sdc
if { [regexp -line {at_mean_arrival|mean_clock_arrival|^\s*source\s} $sdc_text] } {
  puts "read-back: $::env(SDC) depends on the sign-off command's port-budget procedure"
  exit 1
}
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] && ![$clock is_propagated] } {
    puts "read-back: $::env(SDC) leaves [get_name $clock] ideal"
    exit 1
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST SLACK
set out [open $result.new w]
proc figure { name value } {
  global out
  puts $out "$name\t$value"
}
figure level $level
figure mode $::env(MODE)
figure corner $::env(CORNER)
figure netlist $::env(NETLIST)
figure spef $::env(SPEF)
figure spef_c_unit $spef_unit
figure sdc $::env(SDC)
figure libs [join $::env(LIBS) ,]
figure unannotated_loaded_drivers [llength $unannotated]
figure first_unannotated [expr { [llength $unannotated] ? [lindex $unannotated 0] : "none" }]
figure setup_ns [format %.6f [worst_slack -max]]
figure hold_ns [format %.6f [worst_slack -min]]

# CLOCK ARRIVAL AT THE REGISTERS
# Each register's arrival is the mean of its early and late arrival, as in
# the port budgets. A partition's timing model, which carries the insertion
# delay of its own tree, is not a register of this level.
proc own_tree { cell } {
  foreach arc_set [$cell timing_arc_sets] {
    if { [string match "* clock tree path" [$arc_set role]] } {
      return 1
    }
  }
  return 0
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [lindex [$clock waveform] 0]
  set times {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if { ![get_property $pin is_register_clock] || [own_tree $cell] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $early ne "NULL" && $late ne "NULL" } {
      lappend times [expr { (([$early arrival] + [$late arrival]) / 2 - $edge) * 1e9 }]
    }
  }
  if { [llength $times] } {
    figure registers_$name [llength $times]
    figure latency_min_${name}_ns [format %.4f [tcl::mathfunc::min {*}$times]]
    figure latency_max_${name}_ns [format %.4f [tcl::mathfunc::max {*}$times]]
  }
}
figure ports [write_port_slacks [file rootname $result].ports.tsv]
figure complete yes
close $out

write_sdc -no_timestamp [file rootname $result].sdc
file rename -force $result.new $result
puts "read-back: [file tail $result] written"
