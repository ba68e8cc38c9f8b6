# STAGE JUDGEMENT
# Setup and hold at each corner, the clock tree and the hold buffers, after the
# tree, after global routing and on the extracted final layout. The stage is
# told by what the database holds.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set stage 6_final
} elseif { [grt::have_routes] } {
  set stage 5_1_grt
} else {
  set stage 4_cts
}
set report_file $::env(REPORTS_DIR)/${stage}_judgement.rpt
set report [open $report_file w]

# SLACK BY CORNER
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-6s %-5s WNS %8.3f ns  TNS %9.3f ns" $corner $check $worst $total]
  }
}
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes [$scene name] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_setup_[$scene name].rpt
  report_checks -path_delay min -scenes [$scene name] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_hold_[$scene name].rpt
}

# CLOCK TREE
# Register latency at each corner, midway between early and late, from the
# clock pins of the registers that the tree balances, and the SRAM clock pins
# against their mean
proc pin_latency { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if { [regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return {}
}
set sram_pins {}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram [get_cells [string map {\\ {}} [$inst getName]]]
    lappend srams [get_full_name $sram]
    foreach pin [get_pins -of_objects $sram] {
      if { [get_property $pin is_register_clock] } {
        lappend sram_pins $pin
      }
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_full_name $cell] ni $srams && ![string match sg13g2_slgcp* [get_property $cell ref_name]] } {
    lappend register_pins $pin
  }
}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set latencies {}
  foreach pin $register_pins {
    set latency [pin_latency $pin $corner]
    if { $latency ne {} } {
      lappend latencies $latency
    }
  }
  if { [llength $latencies] == 0 } {
    error "stage judgement: no register latency at $corner"
  }
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  puts $report [format "%-6s register latency mean %.3f ns, %.3f to %.3f ns over %d registers" $corner $mean \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
  foreach pin $sram_pins {
    set latency [pin_latency $pin $corner]
    puts $report [format "%-6s %s latency %.3f ns, %.3f ns ahead of the registers" $corner \
      [get_full_name $pin] $latency [expr { $mean - $latency }]]
  }
}

# CELLS
# Hold buffers carry the name that hold repair gives them
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / pow([$block getDefUnits], 2) }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" $hold_count $hold_area \
  [expr { 100.0 * $hold_area / $cell_area }] $cell_area]
close $report

source [file join [file dirname [info script]] check_clock_cells.tcl]
puts "stage judgement, $report_file:"
puts [exec cat $report_file]
