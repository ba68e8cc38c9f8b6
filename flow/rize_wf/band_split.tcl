# BAND CROSSINGS
# A net driven from one band with many loads in the other must cross between
# the partitions once. Buffered as one tree, the core reset ran down a channel,
# along the south band, up the next channel and back, some 9 ns at the slow
# corner. Before repair buffers such a net, the loads in the far band are moved
# to a buffer of their own at the mouth of the crossing nearest the driver:
# a channel, or the west end.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set split_fanout 16
set row_height [expr { round(3.78 * $dbu) }]

# Crossings, by x, and the band edges
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_boxes [lsort -command {apply {{a b} { expr { [$a xMin] - [$b xMin] } }}} $partition_boxes]
set north_edge [[lindex $partition_boxes 0] yMax]
set south_edge [[lindex $partition_boxes 0] yMin]
set west_end_x [expr { ([[$block getCoreArea] xMin] + [[lindex $partition_boxes 0] xMin]) / 2 }]
set crossings [list $west_end_x]
foreach west [lrange $partition_boxes 0 end-1] east [lrange $partition_boxes 1 end] {
  lappend crossings [expr { ([$west xMax] + [$east xMin]) / 2 }]
}

proc band_of { box north_edge south_edge } {
  set y [$box yCenter]
  if { $y >= $north_edge } {
    return north
  } elseif { $y <= $south_edge } {
    return south
  }
  return middle
}

set split_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 * $split_fanout } {
    continue
  }
  set driver ""
  set band_loads(north) {}
  set band_loads(south) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [$iterm isInputSignal] && [[$inst getBBox] xMin] > [[lindex $partition_boxes 0] xMin] } {
      set load_band [band_of [$inst getBBox] $north_edge $south_edge]
      if { $load_band ne "middle" } {
        lappend band_loads($load_band) "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $driver eq "" } {
    continue
  }
  set driver_band [band_of [$driver getBBox] $north_edge $south_edge]
  if { $driver_band eq "middle" } {
    continue
  }
  set far_band [expr { $driver_band eq "north" ? "south" : "north" }]
  if { [llength $band_loads($far_band)] < $split_fanout } {
    continue
  }

  set driver_x [[$driver getBBox] xCenter]
  set crossing [lindex $crossings 0]
  foreach x $crossings {
    if { abs($x - $driver_x) < abs($crossing - $driver_x) } {
      set crossing $x
    }
  }
  set y [expr { $far_band eq "south" ? $south_edge - 2 * $row_height : $north_edge + 2 * $row_height }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $band_loads($far_band)] \
    -location [list [expr { double($crossing) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name band_buffer -net_name band_net
  puts [format "band crossings: %s, %d loads in the %s band, buffered at x = %.1f" [$net getName] \
    [llength $band_loads($far_band)] $far_band [expr { double($crossing) / $dbu }]]
  incr split_count
}
puts "band crossings: $split_count nets split"
