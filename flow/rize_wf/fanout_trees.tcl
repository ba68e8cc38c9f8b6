# FANOUT TREES
# Nets with many loads across the strip (the core reset above all) get a
# buffer tree by location before repair. Left to repair, the core reset became
# a chain that missed recovery by 15 ns, and its mending heaped some 700
# buffers into 500 um of the south band, which global routing could not
# cross. Loads are split in halves across the longer side of their bounding
# box down to groups of eight, each group gets a buffer at its centre, and the
# buffers are grouped the same way until the driver has eight loads or fewer.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tree_fanout 32
set group_size 8


# Groups of at most size, by halving across the longer side
proc split_groups { entries size } {
  if { [llength $entries] <= $size } {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Clock nets are left to the tree builder
set tree_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $tree_fanout } {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    incr loads
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin is_register_clock] || [get_property $pin is_clock] } {
      set clock 1
      break
    }
  }
  if { !$clock && $loads > $tree_fanout } {
    lappend tree_nets [$net getName]
  }
}

# A group never spans two zones (north band, south band, and the west end
# with the channels), since a buffer at its centre would stand over a
# partition. Each zone's tree ends in two buffers at most.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set zone_top [[$inst getBBox] yMax]
    set zone_bottom [[$inst getBBox] yMin]
  }
}

set tree_buffers 0
foreach net_name $tree_nets {
  set net [$block findNet $net_name]
  set level 0
  while { 1 } {
    array unset zone_entries
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set zone [expr { [$box yCenter] >= $zone_top ? "north" : ([$box yCenter] <= $zone_bottom ? "south" : "west") }]
      lappend zone_entries($zone) [list "[$inst getName]/[[$iterm getMTerm] getName]" [$box xCenter] [$box yCenter]]
    }
    set groups {}
    foreach zone [array names zone_entries] {
      if { [llength $zone_entries($zone)] > 2 && [llength [array names zone_entries]] * [llength $zone_entries($zone)] > $group_size } {
        lappend groups {*}[split_groups $zone_entries($zone) $group_size]
      }
    }
    if { [llength $groups] == 0 } {
      break
    }
    set cell [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]
    foreach group $groups {
      set x [expr { double([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]]) / [llength $group] / $dbu }]
      set y [expr { double([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]]) / [llength $group] / $dbu }]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap entry $group { lindex $entry 0 }]] \
        -location [list $x $y] -buffer_name fanout_buffer -net_name fanout_net
      incr tree_buffers
    }
    incr level
  }
  puts "fanout trees: $net_name in $level levels"
}
puts "fanout trees: [llength $tree_nets] nets, $tree_buffers buffers"
