# PARTITION SUPPLY JOINTS
# The grid builder stops the top's TopMetal1 stripes a spacing short of each
# partition, because the partition's obstruction covers its outline. Every top
# stripe that lines up with a partition supply stripe is carried on to the
# partition edge, where it meets the pin end to end. A via joint from above is
# not possible, since TopMetal2 is left to the chip.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top_metal [[$block getTech] findLayer TopMetal1]
set reach [expr { 10 * $dbu }]

proc top_stripes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes [list $swire $box]
      }
    }
  }
  return $boxes
}

set joints 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { [$inst getOrient] ne "R0" } {
    error "[$inst getName] is [$inst getOrient]; the joints assume R0"
  }
  set outline [$inst getBBox]
  set origin_x [lindex [$inst getLocation] 0]
  set origin_y [lindex [$inst getLocation] 1]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "[$inst getName]/[$mterm getName] is not on a supply net"
    }
    set stripes [top_stripes $net $top_metal]

    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if { [$pin_box getTechLayer] ne $top_metal || [$pin_box getDY] < 0.9 * [$master getHeight] } {
          continue
        }
        set x1 [expr { $origin_x + [$pin_box xMin] }]
        set x2 [expr { $origin_x + [$pin_box xMax] }]

        # South joint from the stripe below, north joint from the stripe above
        foreach edge {south north} {
          set joined 0
          foreach stripe $stripes {
            lassign $stripe swire box
            if { [$box xMin] != $x1 || [$box xMax] != $x2 } {
              continue
            }
            if { $edge eq "south" } {
              set gap_start [$box yMax]
              set gap_end [$outline yMin]
            } else {
              set gap_start [$outline yMax]
              set gap_end [$box yMin]
            }
            if { $gap_end < $gap_start || $gap_end - $gap_start > $reach } {
              continue
            }
            if { $gap_end > $gap_start } {
              odb::dbSBox_create $swire $top_metal $x1 $gap_start $x2 $gap_end STRIPE
            }
            set joined 1
            incr joints
            break
          }
          if { !$joined } {
            lappend missing [format "%s/%s %s end at x = %.2f" [$inst getName] [$mterm getName] \
              $edge [expr { double($x1 + $x2) / 2 / $dbu }]]
          }
        }
      }
    }
  }
}

puts "supply joints: $joints stripe ends joined to partition pins"
if { [llength $missing] > 0 } {
  error "partition supply stripes without a top stripe:\n  [join $missing "\n  "]"
}
