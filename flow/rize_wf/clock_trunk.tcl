# PARTITION CLOCK
# The clock whose source net reaches the partitions
set ::block [ord::get_db_block]
set trunk_net ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$::block findBTerm [get_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set trunk_net $net
        set trunk_clock [get_name $clock]
      }
    }
  }
}
if { $trunk_net eq "" } {
  error "clock trunk: no clock reaches a partition"
}

# OTHER CLOCKS
# With a list of nets the builder leaves the gated branches of a clock
# unbalanced, so the other clocks are built first from their sources, with
# the partition clock taken out. Reading the constraints again puts it back.
delete_clock [get_clocks $trunk_clock]
if { [llength [all_clocks]] > 0 } {
  clock_tree_synthesis {*}$::env(CTS_ARGS)
}
read_sdc $::env(CONSTRAINTS_SDC)
set port [lindex [$trunk_net getBTerms] 0]
set port_x [expr { ([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2 }]

proc centre_x { object } {
  set box [$object getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc centre_y { object } {
  set box [$object getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc by_x { a b } {
  expr { [centre_x $a] - [centre_x $b] }
}

set partition_pins {}
set registers {}
foreach iterm [$trunk_net getITerms] {
  if { [$iterm getIoType] ne "INPUT" } {
    continue
  }
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partition_pins $iterm
  } else {
    lappend registers $iterm
  }
}
set partition_pins [lsort -command by_x $partition_pins]
set partitions [lmap pin $partition_pins { $pin getInst }]

# BANDS
# The trunk runs in the middle row of the band that the partition clock pins
# face, and the far band is fed down the channels between the partitions.
set core [$::block getCoreArea]
set first_box [[lindex $partitions 0] getBBox]
set pin_y [centre_y [lindex $partition_pins 0]]
foreach pin $partition_pins {
  if { [centre_y $pin] != $pin_y } {
    error "clock trunk: the partition clock pins are not in one line"
  }
}
set north [list [$first_box yMax] [$core yMax]]
set south [list [$core yMin] [$first_box yMin]]
if { $pin_y > ([$first_box yMin] + [$first_box yMax]) / 2 } {
  set near_band $north
  set far_band $south
} else {
  set near_band $south
  set far_band $north
}

proc middle_row { band } {
  lassign $band low high
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $low && [$box yMax] <= $high } {
      lappend rows [$box yMin]
    }
  }
  set rows [lsort -integer -unique $rows]
  if { [llength $rows] == 0 } {
    error "clock trunk: no rows between $low and $high"
  }
  return [lindex $rows [expr { [llength $rows] / 2 }]]
}
set ::near_y [middle_row $near_band]
set ::far_y [middle_row $far_band]
set near_y $::near_y
set far_y $::far_y

proc in_band { y band } {
  lassign $band low high
  expr { $y >= $low && $y < $high }
}

# CELLS AND RULE
# The strongest approved clock buffer drives every net above the regional
# trees. The wider, spaced rule keeps their resistance and coupling low.
set ::trunk_master ""
foreach name $::env(CLOCK_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if { $::trunk_master eq "" || [$master getWidth] > [$::trunk_master getWidth] } {
    set ::trunk_master $master
  }
}
set ::segment [expr { round($::env(CLOCK_TRUNK_SEGMENT) * [$::block getDefUnits]) }]
set tap_span [expr { round($::env(CLOCK_TAP_SPAN) * [$::block getDefUnits]) }]

create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
set ::rule [$::block findNonDefaultRule clock_trunk]
set ::trunk_cells {}

proc trunk_buffer { name x y input } {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr { $x - [$::trunk_master getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  $output setNonDefaultRule $::rule
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Repeaters at most one segment apart from a buffer at from_x to one at to_x;
# returns the net of the buffer at to_x
proc trunk_edge { name from_x to_x y input } {
  set pieces [expr { max(1, int(ceil(abs($to_x - $from_x) / double($::segment)))) }]
  set net $input
  for { set piece 1 } { $piece <= $pieces } { incr piece } {
    set x [expr { $from_x + ($to_x - $from_x) * $piece / $pieces }]
    set net [trunk_buffer ${name}_$piece $x $y $net]
  }
  return $net
}

# H-TREES
# Each node stands midway over the partition pins below it and drives both
# halves, so every leaf above a pin is the same number of buffers and length
# of wire from the port. One tree feeds the partition pins. The other feeds
# the top's registers, behind the common delay that the balance puts ahead of
# it, so that paths between the top's registers share most of their clock.
proc trunk_node { name pins x y input } {
  if { [llength $pins] == 1 } {
    dict set ::leaves [lindex $pins 0] $input
    return
  }
  set half [expr { [llength $pins] / 2 }]
  foreach side {0 1} part [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] {
    set xs [lmap pin $part { centre_x $pin }]
    set child_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    trunk_node ${name}$side $part $child_x $y [trunk_edge ${name}$side $x $child_x $y $input]
  }
}

set xs [lmap pin $partition_pins { centre_x $pin }]
set middle_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
# The port keeps its own net, which the netlist names after the port, and all
# its loads but the trunk's first buffer leave it below.
set root [trunk_buffer clock_trunk $port_x $near_y $trunk_net]
set ::leaves [dict create]
trunk_node clock_trunk_p $partition_pins $middle_x $near_y [trunk_edge clock_trunk_p $port_x $middle_x $near_y $root]
set pin_leaves $::leaves
set ::leaves [dict create]
trunk_node clock_trunk_r $partition_pins $middle_x $near_y [trunk_edge clock_trunk_r $port_x $middle_x $near_y $root]
set ::sites $::leaves

# PARTITION PINS
# A driver beside each pin leaves room to delay the pin in balancing.
foreach pin $partition_pins {
  $pin disconnect
  $pin connect [trunk_buffer clock_pin_[[$pin getInst] getName] [centre_x $pin] $near_y [dict get $pin_leaves $pin]]
}

# FAR BAND DROPS
# Channels are the gaps between partitions and at the core edges. Each is fed
# from the nearest site, down to a buffer in the far band.
set gaps {}
set previous [$core xMin]
foreach inst $partitions {
  lappend gaps [list $previous [[$inst getBBox] xMin]]
  set previous [[$inst getBBox] xMax]
}
lappend gaps [list $previous [$core xMax]]
set drops {}
foreach gap $gaps {
  lassign $gap low high
  if { $high - $low < [$::trunk_master getWidth] } {
    continue
  }
  set x [expr { ($low + $high) / 2 }]
  set nearest [lindex $partition_pins 0]
  foreach pin $partition_pins {
    if { abs([centre_x $pin] - $x) < abs([centre_x $nearest] - $x) } {
      set nearest $pin
    }
  }
  lappend drops [list $x [list drop [llength $drops] $x [dict get $::sites $nearest]]]
}

# A drop is built once a tap below it has registers: a buffer in the near
# band over the gap and one in the far band below it.
proc feed_net { feed } {
  if { [lindex $feed 0] ne "drop" } {
    return $feed
  }
  lassign $feed - index x site_net
  if { ![dict exists $::drop_nets $index] } {
    set top [trunk_buffer clock_drop_$index $x $::near_y $site_net]
    dict set ::drop_nets $index [trunk_buffer clock_drop_${index}_foot $x $::far_y $top]
  }
  return [dict get $::drop_nets $index]
}
set ::drop_nets [dict create]

# TAPS
# Each site feeds taps along its stretch of the near band, each drop along its
# stretch of the far band, one tap to a span at most. Registers join the
# nearest tap, and the tree builder grows the regional trees from the taps.
proc tap_places { feeds y band } {
  set places {}
  set edges [list [$::core xMin]]
  foreach feed [lrange $feeds 0 end-1] next [lrange $feeds 1 end] {
    lappend edges [expr { ([lindex $feed 0] + [lindex $next 0]) / 2 }]
  }
  lappend edges [$::core xMax]
  foreach feed $feeds low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set used {}
    foreach x $::register_x($band) {
      if { $x >= $low && $x < $high } {
        lappend used $x
      }
    }
    if { [llength $used] == 0 } {
      continue
    }
    set low [tcl::mathfunc::max $low [tcl::mathfunc::min {*}$used]]
    set high [tcl::mathfunc::min $high [expr { [tcl::mathfunc::max {*}$used] + 1 }]]
    set count [expr { max(1, int(ceil(double($high - $low) / $::tap_span))) }]
    for { set part 0 } { $part < $count } { incr part } {
      lappend places [list [expr { $low + ($high - $low) * (2 * $part + 1) / (2 * $count) }] $y [lindex $feed 1]]
    }
  }
  return $places
}

set ::core $core
set ::tap_span $tap_span
set ::register_x(near) {}
set ::register_x(far) {}
foreach iterm $registers {
  set band [expr { [in_band [centre_y [$iterm getInst]] $far_band] ? "far" : "near" }]
  lappend ::register_x($band) [centre_x [$iterm getInst]]
}
set site_feeds [lmap pin $partition_pins { list [centre_x $pin] [dict get $::sites $pin] }]
set places [concat [tap_places $site_feeds $near_y near] [tap_places $drops $far_y far]]

set members [dict create]
foreach iterm $registers {
  set x [centre_x [$iterm getInst]]
  set y [centre_y [$iterm getInst]]
  set nearest ""
  foreach place $places {
    lassign $place tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $place
      set best $distance
    }
  }
  dict lappend members $nearest $iterm
}
set tap_nets {}
foreach place $places {
  if { ![dict exists $members $place] } {
    continue
  }
  lassign $place x y feed
  set net [trunk_buffer clock_tap_[llength $tap_nets] $x $y [feed_net $feed]]
  foreach iterm [dict get $members $place] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}

foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
# The nets into the partitions stay free for the antenna diodes that are
# placed at the partition pins before global routing.
foreach inst $::trunk_cells {
  set net [[$inst findITerm X] getNet]
  if { $net ni $tap_nets && ![string match clock_pin_* [$inst getName]] } {
    set_dont_touch [get_nets [$net getName]]
  }
}
global_connect
puts [format "clock trunk: %d buffers of %s, %d sites, %d drops, %d taps" [llength $::trunk_cells] \
  [$::trunk_master getName] [dict size $::sites] [dict size $::drop_nets] [llength $tap_nets]]

# REGIONAL TREES
# The builder takes the tap nets by name, in the flow's own call.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $tap_nets { $net getName }]]]
