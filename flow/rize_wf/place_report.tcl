# AFTER GLOBAL PLACEMENT
# Runs inside the global placement step: the bus stages take their regions,
# the scan chains are stitched, the ports and the long nets get their buffers,
# and the placement is judged on the wires estimated there. Setup is judged at
# the slow corner with the SDC's derates. The DEF feeds the picture and the
# congestion estimate.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set paths_report $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt

# BUS STAGES
source [file join [file dirname [info script]] stages.tcl]

# SPARE CELLS
if { [info exists ::env(SPARE_SITES)] } {
  source [file join [file dirname [info script]] .. common spares.tcl]
}

# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# OUTPUT PORTS
# Every output port gets a buffer of its own. The flow buffered the ports
# before this placement, when the scan outputs were still tied low, and the
# stitch has since joined them to the east partition.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  set buffered 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set buffered [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
    } else {
      incr loads
    }
  }
  if { !$buffered || $loads > 1 } {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports [$port getName]] \
      -buffer_name port_buffer -net_name port_net
    puts "output ports: [$port getName] buffered"
  }
}

# BAND CROSSINGS
source [file join [file dirname [info script]] band_split.tcl]

# BUFFER TREES
source [file join [file dirname [info script]] fanout_trees.tcl]

# Repair after the tree removed some 900 buffers and joined their loads to
# the nets upstream, so that 79 nets came to run from one band to the other
# straight over the partitions, where there are no tracks, and global routing
# overflowed by 10,000 tracks. The port, band-crossing and tree buffers laid
# here are kept from removal and resizing; repair may still buffer their nets.
set kept 0
foreach inst [$block getInsts] {
  if { [string match {port_buffer*} [$inst getName]] || [string match {band_buffer*} [$inst getName]] \
    || [string match {fanout_buffer*} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "kept buffers: $kept port, band-crossing and tree buffers kept from repair"


# INPUT PORTS
# Each scan input is joined to its chain's first flop by the stitch, after the
# flow has buffered the ports, so it meets that flop with no buffer between.
# Every input port whose loads are not one buffer alone gets a buffer of its
# own; the clocks are left to the tree builder.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" \
    || [string match clk_* [$port getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  # A kept tree buffer among the loads is released for the insertion only
  set held [lmap iterm $loads { expr { [[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue] } }]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name port_buffer -net_name port_net
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "input ports: [$port getName] buffered"
}
foreach inst [$block getInsts] {
  if { [string match {port_buffer*} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}


# CASE-ANALYSIS PORTS
# The scan enable and scan mode are held by case analysis in the functional
# constraints, so repair takes their nets as constant and leaves them alone,
# while sign-off checks their slew. scan_mode reaches the reset bypass muxes
# of all five regions, and one buffer drove them over the strip with 3 ns of
# slew. The case analysis is lifted for this repair, so that these nets are
# buffered like any other. The router's own command for port nets is kept
# with the tools.
set case_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $case_ports
source $::env(CASE_PORT_REPAIR_TCL)
set_case_analysis 0 $case_ports

# PATHS
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $paths_report

# Paths into and out of the partitions, which cross the bands
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == wf_beam" *]]
report_checks -path_delay max -corner slow -through $partition_pins -group_path_count 10 \
  -endpoint_path_count 1 -digits 3 >> $paths_report

# BUS HOPS
# Distance between the register centres of consecutive bus stages, and from
# the end stages to their partition's pins
proc stage_centre { stage } {
  set block [ord::get_db_block]
  if { [string match u_beam* $stage] } {
    lassign [split $stage /] name pin
    set box [[[$block findInst $name] findITerm $pin] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match "$stage.*" [string map {\\ {}} [$inst getName]]] } {
      set box [$inst getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if { [llength $xs] == 0 } {
    error "bus hops: no registers of $stage"
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}
set hops {
  u_dist.u_west_centre u_dist.u_west_near
  u_dist.u_west_near u_beam1/in_valid
  u_dist.u_west_centre u_dist.u_west_near_pass
  u_dist.u_west_near_pass u_dist.u_west_far
  u_dist.u_west_far u_beam0/in_valid
  u_dist.u_east_centre u_dist.u_east_near
  u_dist.u_east_near u_beam2/in_valid
  u_dist.u_east_centre u_dist.u_east_near_pass
  u_dist.u_east_near_pass u_dist.u_east_far
  u_dist.u_east_far u_beam3/in_valid
  u_beam0/out_valid u_merge.u_west_far
  u_merge.u_west_far u_merge.u_west_near_join
  u_beam1/out_valid u_merge.u_west_near
  u_merge.u_west_near u_merge.u_west_near_join
  u_merge.u_west_near_join u_merge.u_west_centre
  u_beam2/out_valid u_merge.u_east_near
  u_merge.u_east_near u_merge.u_east_near_join
  u_beam3/out_valid u_merge.u_east_far
  u_merge.u_east_far u_merge.u_east_near_join
  u_merge.u_east_near_join u_merge.u_east_centre
  u_merge.u_west_centre u_merge.u_output
  u_merge.u_east_centre u_merge.u_output
}
set hop_report [open $::env(REPORTS_DIR)/3_3_bus_hops.rpt w]
set longest 0
foreach {from to} $hops {
  lassign [stage_centre $from] x1 y1
  lassign [stage_centre $to] x2 y2
  set length [expr { double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu }]
  set longest [expr { max($longest, $length) }]
  puts $hop_report [format "%-26s %-26s %8.1f um" $from $to $length]
}
close $hop_report
puts [format "bus hops: longest %.1f um, all in %s" $longest $::env(REPORTS_DIR)/3_3_bus_hops.rpt]

# Setup is worst at the slow corner, so the figures over both corners are its own
puts "slow corner setup after global placement"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3
report_design_area

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
