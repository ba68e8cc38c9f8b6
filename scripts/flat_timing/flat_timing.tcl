# INPUTS
foreach name {FLAT_STAGE FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_CLOCKS TOP_NETLIST PARTITION_NETLIST
              PARASITICS REPORT_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "flat timing: $name is not set"
    exit 1
  }
}
set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run $::env(REPORT_DIR)/${mode}_$corner
file mkdir $::env(REPORT_DIR)
file delete -force $run.summary.tsv $run.registers.tsv

if { $::env(PARASITICS) ni {files none} } {
  puts "flat timing: PARASITICS is $::env(PARASITICS), not files or none"
  exit 1
}
if { $::env(FLAT_CLOCKS) ni {ideal propagated} } {
  puts "flat timing: FLAT_CLOCKS is $::env(FLAT_CLOCKS), not ideal or propagated"
  exit 1
}
set inputs [list $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) {*}$::env(FLAT_LIBS)]
if { $::env(PARASITICS) eq "files" } {
  foreach name {TOP_SPEF PARTITION_SPEF} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "flat timing: $name is not set, and PARASITICS=none was not given"
      exit 1
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if { ![file isfile $file] || [file size $file] == 0 } {
    puts "flat timing: missing input $file"
    exit 1
  }
}

# REPORT HEADER
set summary [open $run.summary.tsv w]
proc figure { name value } {
  global summary
  puts $summary "$name\t$value"
  flush $summary
}
puts "flat timing: stage $stage, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS)"
puts "  constraints $::env(FLAT_SDC)"
puts "  top netlist $::env(TOP_NETLIST)"
puts "  partition netlist $::env(PARTITION_NETLIST)"
figure stage $stage
figure mode $mode
figure corner $corner
figure clocks $::env(FLAT_CLOCKS)
figure sdc $::env(FLAT_SDC)
figure top_netlist $::env(TOP_NETLIST)
figure partition_netlist $::env(PARTITION_NETLIST)
if { $::env(PARASITICS) eq "files" } {
  puts "  parasitics $::env(TOP_SPEF), and $::env(PARTITION_SPEF) in each partition"
  figure top_spef $::env(TOP_SPEF)
  figure partition_spef $::env(PARTITION_SPEF)
} else {
  puts "  parasitics NONE (PARASITICS=none): nets carry pin loads only"
  figure top_spef none
  figure partition_spef none
}

# LIBRARIES AND LINK
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rize_wf

set partitions [get_cells -filter "ref_name == wf_beam" *]
if { [llength $partitions] == 0 } {
  puts "flat timing: the top holds no wf_beam instance"
  exit 1
}
set partition_names [lsort [lmap instance $partitions { get_full_name $instance }]]
puts "  partitions $partition_names"
figure partitions [join $partition_names ,]

# PARASITICS
if { $::env(PARASITICS) eq "files" } {
  read_spef $::env(TOP_SPEF)
  foreach instance $partition_names {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

# CONSTRAINTS
# The top's constraints are read alone, so the partition paths are timed from the
# top's clocks as in silicon.
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# The top's bound on rst_core_n is its own 4.0 ns share of the path to a
# partition's reset synchronizer. Flat, the path also crosses the partition's
# 4.0 ns share, so it is bounded by the sum.
if { $mode eq "func" } {
  set reset_pins [get_pins -quiet [lmap instance $partition_names { string cat $instance /rst_core_n }]]
  if { [llength $reset_pins] != [llength $partition_names] } {
    puts "flat timing: a partition has no rst_core_n pin"
    exit 1
  }
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n] -through $reset_pins
}

# BOUNDARY PINS
# The clock and the static or asynchronous inputs are left out of the
# boundary paths. Shift-mode hops between partitions stay in.
set skipped {clk_core rst_core_n scan_mode scan_en}
set into {}
set out_of {}
foreach instance $partition_names {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if { [get_property $pin lib_pin_name] in $skipped } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
if { [llength $into] == 0 || [llength $out_of] == 0 } {
  puts "flat timing: no boundary pins found"
  exit 1
}

# WORST SLACK
# One path comes back for each path group, so the least slack is taken.
proc worst { delay args } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if { [llength $ends] == 0 } {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc violators { delay args } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0 {*}$args]
  llength $ends
}

set report [open $run.rpt w]
proc section { title command } {
  global report
  puts $report "\n# $title\n"
  uplevel #0 [list with_output_to_variable ::section_text $command]
  puts $report $::section_text
  flush $report
}

figure setup_ns [worst max]
figure hold_ns [worst min]
figure setup_tns_ns [format %.3f [total_negative_slack -max]]
figure hold_tns_ns [format %.3f [total_negative_slack -min]]
figure setup_violators [violators max]
figure hold_violators [violators min]
figure top_to_partition_setup_ns [worst max -through $into]
figure top_to_partition_hold_ns [worst min -through $into]
figure top_to_partition_hold_violators [violators min -through $into]
figure partition_to_top_setup_ns [worst max -through $out_of]
figure partition_to_top_hold_ns [worst min -through $out_of]
figure partition_to_top_hold_violators [violators min -through $out_of]

section "worst setup path" { report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} }
section "worst hold path" { report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} }
section "top to partition, setup" { report_checks -path_delay max -through $into -format full_clock_expanded }
section "top to partition, hold" { report_checks -path_delay min -through $into -format full_clock_expanded }
section "partition to top, setup" { report_checks -path_delay max -through $out_of -format full_clock_expanded }
section "partition to top, hold" { report_checks -path_delay min -through $out_of -format full_clock_expanded }
section "top to partition, ten worst hold endpoints" {
  report_checks -path_delay min -through $into -group_path_count 10 -endpoint_path_count 1 -format end
}
if { $mode eq "func" } {
  section "core reset into the partitions" { report_checks -path_delay max -from [get_ports rst_core_n] -through $reset_pins }
}
section "unconstrained and unclocked" { check_setup -verbose }
close $report

# PORT REGISTERS
# The clock arrival at each register that a port drives or that drives a port,
# early and late, with the top's own ports and the partition boundary apart.
# Boundary pairs are the top register and the partition register on either
# side of one partition pin.
proc clock_pin_of { pin } {
  foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $candidate is_register_clock] } {
      return $candidate
    }
  }
  return ""
}

# The arrival of the rising clock edge at the pin, from the clock's rise
proc arrival { pin delay clock } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
  if { $path eq "NULL" } {
    return ""
  }
  expr { ([$path arrival] - [lindex [[get_clocks $clock] waveform] 0]) * 1e9 }
}

proc clock_name { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  get_name [lindex $clocks 0]
}

proc register_pins { pins direction } {
  if { $direction eq "to" } {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  set found {}
  foreach end $ends {
    if { [sta::object_type $end] ne "Pin" } {
      continue
    }
    set clock_pin [clock_pin_of $end]
    if { $clock_pin ne "" } {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}

set registers [open $run.registers.tsv w]
puts $registers "group\tside\tregister\tclock\tearly_ns\tlate_ns"
# With ideal clocks the arrivals are those of the unbuilt clock nets, so only
# the registers are listed.
proc record { group side pins } {
  global registers
  set count 0
  foreach pin $pins {
    set clock [clock_name $pin]
    if { $clock eq "" } {
      continue
    }
    if { $::env(FLAT_CLOCKS) eq "ideal" } {
      set times "ideal\tideal"
    } else {
      set early [arrival $pin min $clock]
      set late [arrival $pin max $clock]
      if { $early eq "" || $late eq "" } {
        puts "flat timing: no clock arrival at [get_full_name $pin]"
        exit 1
      }
      set times [format "%.4f\t%.4f" $early $late]
    }
    puts $registers "$group\t$side\t[get_full_name $pin]\t$clock\t$times"
    incr count
  }
  return $count
}

if { $mode eq "func" } {
  set port_patterns {bf_* res_* ahb_*}
} else {
  set port_patterns {scan_in* scan_out*}
}
set port_inputs [get_ports -quiet -filter "direction == input" $port_patterns]
set port_outputs [get_ports -quiet -filter "direction == output" $port_patterns]
set counted 0
if { [llength $port_inputs] } {
  incr counted [record ports input [register_pins $port_inputs from]]
}
if { [llength $port_outputs] } {
  incr counted [record ports output [register_pins $port_outputs to]]
}
foreach pin [concat $into $out_of] {
  set name [get_full_name $pin]
  if { [get_property $pin direction] eq "input" } {
    incr counted [record $name top [register_pins $pin to]]
    incr counted [record $name partition [register_pins $pin from]]
  } else {
    incr counted [record $name partition [register_pins $pin to]]
    incr counted [record $name top [register_pins $pin from]]
  }
}
close $registers
figure port_registers $counted
figure complete yes
close $summary
puts "flat timing: wrote $run.summary.tsv, $run.registers.tsv and $run.rpt"
