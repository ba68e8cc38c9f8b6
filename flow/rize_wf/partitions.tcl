# PARTITIONS
# The four copies of wf_beam stand in one row between the bands, beam 0 at the
# west end and beam 3 against the east edge of the die, all in R0. The channel
# from the outline script keeps every copy on the supply pitch.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partition_master wf_beam

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $partition_master } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  error "expected four $partition_master instances, found [llength $partitions]"
}
set partitions [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]
}}} $partitions]

set master [[ord::get_db] findMaster $partition_master]
set width [$master getWidth]
set channel [expr { round($::env(STRIP_CHANNEL) * $dbu) }]
set x [expr { round($::env(STRIP_WEST_END) * $dbu) }]
set y [expr { [[$block getCoreArea] yMin] + round($::env(STRIP_BAND) * $dbu) }]

foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # Timing-driven placement can drop new buffers over a macro, so each
  # partition outline is also a hard placement blockage.
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]

  puts [format "partition %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  set x [expr { $x + $width + $channel }]
}

# The last copy must end on the east edge of the die, or the outline and this
# placement disagree.
set east [[[lindex $partitions end] getBBox] xMax]
if { $east != [[$block getDieArea] xMax] } {
  error [format "partition row ends at %.3f, die at %.3f" \
    [expr { double($east) / $dbu }] [expr { double([[$block getDieArea] xMax]) / $dbu }]]
}
