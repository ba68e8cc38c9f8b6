# ROUTED LAYOUT
source $::env(SCRIPTS_DIR)/util.tcl

set started [clock milliseconds]
set out_db $::env(ECO_OUT)
file delete -force $out_db $::env(ECO_REPORT)
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# PATCH
# The router's Tcl has no JSON reader, so the patch is checked and turned into
# lines of words first
set patch_lines $::env(RESULTS_DIR)/6_0_eco_patch.txt
set fill_config [expr { $::env(USE_FILL) ? [list --fill-config $::env(FILL_CONFIG)] : {} }]
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] eco_patch.py] $::env(ECO_PATCH_FILE) \
  --level [$block getName] {*}$fill_config --out $patch_lines]
set new_nets {}
set connects {}
set fill_space [dict create]
set file [open $patch_lines]
foreach line [split [string trimright [read $file] \n] \n] {
  set words [split $line \t]
  switch -- [lindex $words 0] {
    level { set level [lindex $words 1] }
    net { lappend new_nets [lindex $words 1] }
    connect { lappend connects [lrange $words 1 3] }
    fill_space { dict set fill_space [lindex $words 1] [expr { round([lindex $words 2] * $dbu) }] }
    default { error "metal eco: unread patch line '$line'" }
  }
}
close $file
if { $level ne [$block getName] } {
  error "metal eco: the patch is for $level, the database holds [$block getName]"
}
if { $::env(USE_FILL) && [dict size $fill_space] == 0 } {
  error "metal eco: no fill spacing with the patch"
}

# CHECKS
# Clock, scan and reset pins of flops and clock gates stay where they are, as
# do supply pins, clock nets and cells that are dont_touch but for spares.
set held_pins {CLK GCLK SCE SCD RESET_B SET_B}

proc clocked { master } {
  expr { [$master findMTerm CLK] ne "NULL" }
}

proc clock_net { net } {
  if { [$net getSigType] in {CLOCK POWER GROUND} } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK GCLK} && [clocked [[$iterm getInst] getMaster]] } {
      return 1
    }
  }
  return 0
}

proc spare { object } {
  string match spare_* [$object getName]
}

set problems {}
set pins_of [dict create]
set moves {}
foreach connect $connects {
  lassign $connect inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    lappend problems "no cell $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    lappend problems "no pin $pin_name on $inst_name ([[$inst getMaster] getName])"
    continue
  }
  if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    lappend problems "$inst_name/$pin_name is a supply pin"
    continue
  }
  if { [clocked [$inst getMaster]] && $pin_name in $held_pins } {
    lappend problems "$inst_name/$pin_name is a clock, scan or reset pin of a flop or clock gate"
    continue
  }
  if { [$inst isDoNotTouch] && ![spare $inst] } {
    lappend problems "$inst_name is dont_touch"
    continue
  }
  set old [$iterm getNet]
  if { $old ne "NULL" && [clock_net $old] } {
    lappend problems "$inst_name/$pin_name is on the clock or supply net [$old getName]"
    continue
  }
  set net [$block findNet $net_name]
  if { $net_name in $new_nets } {
    if { $net ne "NULL" } {
      lappend problems "new net $net_name exists already"
      continue
    }
  } elseif { $net eq "NULL" } {
    lappend problems "no net $net_name, and the patch does not list it as new"
    continue
  } elseif { [clock_net $net] } {
    lappend problems "$net_name is a clock or supply net"
    continue
  } elseif { [$net isDoNotTouch] && ![spare $net] } {
    lappend problems "$net_name is dont_touch"
    continue
  }
  lappend moves $iterm $net_name
}

# Pins of every touched net once the patch is in, to count drivers and loads
proc pin_list { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$iterm isOutputSignal] [$iterm isInputSignal]]
  }
  foreach bterm [$net getBTerms] {
    set direction [$bterm getIoType]
    lappend pins [list [$bterm getName] [expr { $direction in {INPUT INOUT} }] [expr { $direction in {OUTPUT INOUT} }]]
  }
  return $pins
}

set touched {}
foreach {iterm net_name} $moves {
  set old [$iterm getNet]
  foreach name [list [expr { $old eq "NULL" ? "" : [$old getName] }] $net_name] {
    if { $name ne "" && ![dict exists $pins_of $name] } {
      set net [$block findNet $name]
      dict set pins_of $name [expr { $net eq "NULL" ? {} : [pin_list $net] }]
      lappend touched $name
    }
  }
}
foreach {iterm net_name} $moves {
  set pin [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm isOutputSignal] [$iterm isInputSignal]]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set pins [dict get $pins_of [$old getName]]
    dict set pins_of [$old getName] [lsearch -all -inline -not -exact $pins $pin]
  }
  dict lappend pins_of $net_name $pin
}
dict for {name pins} $pins_of {
  set drivers 0
  set loads 0
  foreach pin $pins {
    incr drivers [lindex $pin 1]
    incr loads [lindex $pin 2]
  }
  if { $drivers > 1 } {
    lappend problems "$name would have $drivers drivers"
  } elseif { $drivers == 0 && $loads > 0 } {
    lappend problems "$name would keep $loads loads and lose its driver"
  } elseif { $name in $new_nets && ($drivers == 0 || $loads == 0) } {
    lappend problems "new net $name needs a driver and a load"
  }
}

if { [llength $problems] } {
  foreach problem $problems {
    puts "metal eco: refused, $problem"
  }
  error "metal eco: the patch is refused ([llength $problems] problems)"
}

# STATE BEFORE
proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
    }
  }
  return $signatures
}

set places_before [cell_places $block]
set wires_before [wire_signatures $block]
set cells_used [lsort -unique [lmap {iterm net_name} $moves { [$iterm getInst] getName }]]

# FILL AROUND THE EDIT
# The router does not see fill, so fill goes from the box of the touched nets'
# pins and old wires before routing, and from round every new wire after it.
set margin [expr { round($::env(ECO_FILL_MARGIN) * $dbu) }]

proc box_union { box x0 y0 x1 y1 } {
  if { $box eq "" } {
    return [list $x0 $y0 $x1 $y1]
  }
  lassign $box a0 b0 a1 b1
  list [expr { min($a0, $x0) }] [expr { min($b0, $y0) }] [expr { max($a1, $x1) }] [expr { max($b1, $y1) }]
}

proc net_box { net box } {
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set box [box_union $box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set wire_box [$wire getBBox]
    set box [box_union $box [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]
  }
  return $box
}

proc fill_in_box { block box } {
  lassign $box x0 y0 x1 y1
  set removed 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}

# Wire and via shapes of nets, as boxes grown by the fill spacing of their layer
proc wire_boxes { nets fill_space } {
  set boxes [dict create]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set parts [lmap box [[$shape getTechVia] getBoxes] {
          list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
        }]
      } else {
        set parts [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach part $parts {
        lassign $part layer x0 y0 x1 y1
        if { ![dict exists $fill_space $layer] } {
          continue
        }
        set space [dict get $fill_space $layer]
        dict lappend boxes $layer [list [expr { $x0 - $space }] [expr { $y0 - $space }] \
          [expr { $x1 + $space }] [expr { $y1 + $space }]]
      }
    }
  }
  return $boxes
}

# Fill that shorts or crowds the given boxes, found through bins of 20 um
proc crowding_fill { block boxes } {
  set bin [expr { 20 * [$block getDbUnitsPerMicron] }]
  set bins [dict create]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for { set x [expr { [$rect xMin] / $bin }] } { $x <= [$rect xMax] / $bin } { incr x } {
      for { set y [expr { [$rect yMin] / $bin }] } { $y <= [$rect yMax] / $bin } { incr y } {
        dict lappend bins $layer,$x,$y $fill
      }
    }
  }
  set found [dict create]
  dict for {layer list} $boxes {
    foreach box $list {
      lassign $box x0 y0 x1 y1
      for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
        for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
          if { ![dict exists $bins $layer,$x,$y] } {
            continue
          }
          foreach fill [dict get $bins $layer,$x,$y] {
            set rect [$fill getRect]
            if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
              dict set found $fill 1
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set area ""
foreach name $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    set area [net_box $net $area]
  }
}
foreach {iterm net_name} $moves {
  set cell [[$iterm getInst] getBBox]
  set area [box_union $area [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
}
lassign $area x0 y0 x1 y1
set area [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
set fill_before [llength [$block getFills]]
set fill_removed [fill_in_box $block $area]

# ROUTE THE EDIT
# Only the touched nets lose their wires. ECO_ROUTE_ARGS holds the router's
# options that keep its antenna cure to metal.
set dont_touch {}
set route_args [expr { [env_var_exists_and_non_empty ECO_ROUTE_ARGS] ? $::env(ECO_ROUTE_ARGS) : {} }]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
set route_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt

proc route_edit { block moves nets } {
  global_route -start_incremental
  foreach {iterm net_name} $moves {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    foreach object [list [$iterm getInst] $net [$iterm getNet]] {
      if { $object ne "NULL" && [$object isDoNotTouch] } {
        $object setDoNotTouch 0
        lappend ::dont_touch $object
      }
    }
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file delete $::route_report
  detailed_route {*}$::route_args -output_drc $::route_report -verbose 1
}

# Violations that the last route left, from its report
proc router_violations { report } {
  if { ![file exists $report] } {
    error "metal eco: the router wrote no violation report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

route_edit $block $moves $touched

# ANTENNAS
# A net that still breaks the rule takes the nearest free diode of the spare
# clusters on its metal and is routed again. No cell is put in.
proc antenna_nets { block names } {
  lmap name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [check_antennas -net $name] == 0 } {
      continue
    }
    set name
  }
}

proc free_diodes { block } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [string match spare_*_diode_* [$inst getName]] } {
      set pin [$inst findITerm A]
      if { $pin ne "NULL" && [$pin getNet] eq "NULL" } {
        lappend diodes $inst
      }
    }
  }
  return $diodes
}

set diodes_used {}
set broken [antenna_nets $block $touched]
if { [llength $broken] } {
  set diodes [free_diodes $block]
  set diode_moves {}
  foreach name $broken {
    set best ""
    foreach diode $diodes {
      set diode_box [$diode getBBox]
      foreach iterm [[$block findNet $name] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set box [[$iterm getInst] getBBox]
        set distance [expr { abs([$box xCenter] - [$diode_box xCenter]) + abs([$box yCenter] - [$diode_box yCenter]) }]
        if { $best eq "" || $distance < $best } {
          set best $distance
          set chosen $diode
        }
      }
    }
    if { $best eq "" } {
      error "metal eco: $name breaks the antenna rule and no spare diode is free"
    }
    set diodes [lsearch -all -inline -not -exact $diodes $chosen]
    lappend diode_moves [$chosen findITerm A] $name
    lappend diodes_used "[$chosen getName] on $name, [format %.1f [expr { double($best) / $dbu }]] um"
    set diode_box [$chosen getBBox]
    set area [box_union $area [expr { [$diode_box xMin] - $margin }] [expr { [$diode_box yMin] - $margin }] \
      [expr { [$diode_box xMax] + $margin }] [expr { [$diode_box yMax] + $margin }]]
    lappend cells_used [$chosen getName]
  }
  incr fill_removed [fill_in_box $block $area]
  route_edit $block $diode_moves $broken
  set broken [antenna_nets $block $touched]
  if { [llength $broken] } {
    error "metal eco: [llength $broken] nets still break the antenna rule with a spare diode: $broken"
  }
}

foreach object [lsort -unique $dont_touch] {
  $object setDoNotTouch 1
}

# NETS REROUTED
# The router may move a neighbour's wires to make way, so every net whose wire
# changed counts, and its fill is cleared as for the touched nets.
set wires_after [wire_signatures $block]
set rerouted {}
dict for {name signature} $wires_after {
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature } {
    lappend rerouted $name
  }
}
dict for {name signature} $wires_before {
  if { ![dict exists $wires_after $name] } {
    lappend rerouted $name
  }
}
set rerouted [lsort -unique $rerouted]
set moved_beside {}
set rerouted_nets {}
foreach name $rerouted {
  if { $name ni $touched } {
    lappend moved_beside $name
  }
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    lappend rerouted_nets $net
  }
}

# FILL AGAIN
# Fill that now shorts or crowds a new wire goes, the box is filled again as
# the fill stage does it, and the fill stage's hook runs after it.
foreach net $rerouted_nets {
  set area [net_box $net $area]
}
set crowding [crowding_fill $block [wire_boxes $rerouted_nets $fill_space]]
foreach fill $crowding {
  odb::dbFill_destroy $fill
}
incr fill_removed [llength $crowding]
set fill_drawn 0
if { $::env(USE_FILL) } {
  set fill_left [llength [$block getFills]]
  density_fill -rules $::env(FILL_CONFIG) -area [lmap value $area { expr { double($value) / $dbu } }]
  source_step_tcl POST DENSITY_FILL
  set fill_drawn [expr { [llength [$block getFills]] - $fill_left }]
  set crowding [crowding_fill $block [wire_boxes $rerouted_nets $fill_space]]
  if { [llength $crowding] } {
    error "metal eco: [llength $crowding] fill shapes crowd the rerouted wires after the fill"
  }
}

# LAYOUT UNCHANGED BUT FOR METAL
set places_after [cell_places $block]
set cell_changes {}
dict for {name place} $places_before {
  if { ![dict exists $places_after $name] } {
    lappend cell_changes "$name removed"
  } elseif { [dict get $places_after $name] ne $place } {
    lappend cell_changes "$name changed: $place -> [dict get $places_after $name]"
  }
}
dict for {name place} $places_after {
  if { ![dict exists $places_before $name] } {
    lappend cell_changes "$name added"
  }
}
if { [llength $cell_changes] } {
  foreach change [lrange $cell_changes 0 19] {
    puts "metal eco: $change"
  }
  error "metal eco: [llength $cell_changes] cells were added, removed, moved or resized"
}
set violations [router_violations $route_report]
if { $violations != 0 } {
  error "metal eco: $violations router violations after the edit"
}
set broken [antenna_nets $block $rerouted]
if { [llength $broken] } {
  error "metal eco: rerouted nets break the antenna rule: $broken"
}

write_db $out_db

# REPORT
set seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]
set report [open $::env(ECO_REPORT) w]
puts $report "source        $::env(ECO_SOURCE)"
puts $report "patch         $::env(ECO_PATCH_FILE)"
puts $report "pins moved    [expr { [llength $moves] / 2 }]"
puts $report "cells used    [llength [lsort -unique $cells_used]]: [lsort -unique $cells_used]"
puts $report "diodes        [expr { [llength $diodes_used] ? [join $diodes_used {; }] : {none} }]"
puts $report "nets touched  [llength $touched]: [lsort $touched]"
puts $report "nets rerouted [llength $rerouted], of them moved beside the edit [llength $moved_beside]: $moved_beside"
puts $report "cells changed 0 of [dict size $places_before]"
puts $report "fill          $fill_before before, $fill_removed taken out, $fill_drawn drawn, [llength [$block getFills]] after"
puts $report "fill area um  [lmap value $area { format %.2f [expr { double($value) / $dbu }] }]"
puts $report "router violations 0, antenna violations on rerouted nets 0"
puts $report "run time s    [format %.1f $seconds]"
close $report
puts "metal eco: done in [format %.1f $seconds] s"
