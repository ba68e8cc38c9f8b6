# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK
# Each SRAM takes its clock through a buffer of its own beside its clock pin,
# fed from the net of the ungated tree whose arrival brings the pin closest to
# SRAM_CLOCK_LEAD ahead of the mean register latency at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set target [expr { [mean_clock_arrival clk_core slow] - $lead }]

# Midway between early and late, as the mean register arrival is taken
proc slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "SRAM clock: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr count
    }
  }
  return $count
}

# Nets of the tree ahead of any clock gate, with the arrival at their driver
set clock_buffers $::env(CLOCK_BUFFERS)
set root [$block findNet clk_core]
set tree [list [list $root 0.0 [[$block findBTerm clk_core] getBBox]]]
set queue [list $root]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" || [[$inst getMaster] getName] ni $clock_buffers } {
      continue
    }
    set output [$inst findITerm X]
    set next [$output getNet]
    if { $next eq "NULL" } {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/X]
    lappend tree [list $next [slow_arrival $pin] [$inst getBBox]]
    lappend queue $next
  }
}
puts "SRAM clock: [llength $tree] nets in the ungated tree, aim [format %.3f $target] ns at the slow corner"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach name $::sram_names {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # New buffer beside the pin, on the side of the rows
  set clock_net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "[string map {. _} $name]_clock_buffer"]
  set row_side [expr { [$sram getOrient] eq "R0" ? -1 : 1 }]
  $buffer setLocation $pin_x [expr { $pin_y + $row_side * 4 * [$buffer_master getHeight] }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $clock_net
  $clock_pin connect $clock_net
  set buffer_input [$buffer findITerm A]
  set sram_pin [get_pins [string map {\\ {}} $name]/A_CLK]

  # Candidates ranked by a rough guess of the buffer and wire delay, tried in turn
  set ranked {}
  foreach entry $tree {
    lassign $entry net arrival box
    if { [load_count $net] >= 8 } {
      continue
    }
    set distance [expr { double(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / $dbu }]
    set guess [expr { $arrival + 0.25 + 0.0004 * $distance }]
    lappend ranked [list [expr { abs($guess - $target) }] $net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    set net [lindex $entry 1]
    $buffer_input connect $net
    estimate_parasitics -placement
    set latency [slow_arrival $sram_pin]
    if { $best eq {} || abs($latency - $target) < abs([lindex $best 1] - $target) } {
      set best [list $net $latency]
    }
    $buffer_input disconnect
  }
  if { $best eq {} } {
    error "SRAM clock: no tree net with room for $name"
  }
  lassign $best net latency
  $buffer_input connect $net
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM clock: %s from %s, %.3f ns at the slow corner, aim %.3f ns" $name [$net getName] \
    $latency $target]
}

# OUTPUT PORTS
# Every output port gets a buffer of its own. The flow buffers the ports before
# global placement, so a port joined to its driver later (a scan output) has
# none yet.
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

# INPUT PORTS
# The flow's port buffering skips inputs under case analysis, such as scan_en,
# and repair then split the port net itself, so that one flop's scan enable
# met the port with no buffer between. Every input port whose loads are not
# one buffer alone gets a buffer of its own, kept from repair; the clock is
# left to the tree.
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
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name port_buffer -net_name port_net
  puts "input ports: [$port getName] buffered"
}
foreach inst [$block getInsts] {
  if { [string match {port_buffer*} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# BOUNDARY REGISTER CLOCKS
# Only where the level's configuration asks for it
if { [info exists ::env(BOUNDARY_CLOCK_WINDOW)] } {
  source [file join [file dirname [info script]] boundary_clock.tcl]
}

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
