# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION SUPPLY STRIPES
# The partition's supply pins are TopMetal1 stripes across its full height.
# Their width, pitch, net order and phase are read from its abstract, so that
# the top's TopMetal1 stripes in the bands meet them end to end.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partition_master [[ord::get_db] findMaster wf_beam]
set partition_height [$partition_master getHeight]

set stripes {}
foreach mterm [$partition_master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] >= 0.9 * $partition_height } {
        lappend stripes [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box getDX] [$mterm getSigType]]
      }
    }
  }
}
set stripes [lsort -integer -index 0 -unique $stripes]
if { [llength $stripes] < 4 } {
  error "wf_beam has [llength $stripes] TopMetal1 supply stripes, too few to give a pitch"
}
lassign [lindex $stripes 0] first_centre stripe_width first_type
lassign [lindex $stripes 1] second_centre - second_type
lassign [lindex $stripes 2] third_centre - third_type
if { $first_type eq $second_type || $first_type ne $third_type } {
  error "wf_beam TopMetal1 supply stripes do not alternate between power and ground"
}
set pitch [expr { $third_centre - $first_centre }]
set spacing [expr { $second_centre - $first_centre - $stripe_width }]
set starts_with [expr { $first_type eq "POWER" ? "POWER" : "GROUND" }]

# Offsets count from the core origin to the centre of the first stripe
set partition_x {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $partition_master } {
    lappend partition_x [[$inst getBBox] xMin]
  }
}
set core_x [[$block getCoreArea] xMin]
set offset [expr { ([lindex [lsort -integer $partition_x] 0] + $first_centre - $core_x) % $pitch }]
if { $offset < $stripe_width } {
  set offset [expr { $offset + $pitch }]
}
foreach x $partition_x {
  if { ($x + $first_centre - $core_x - $offset) % $pitch != 0 } {
    error "a wf_beam copy at x = [expr { double($x) / $dbu }] is off the supply pitch"
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDefUnits] }]
}

# CORE GRID
# Metal1 rails in the top's rows, Metal5 stripes along the bands and
# TopMetal1 stripes in phase with the partitions. The partitions' abstracts
# block Metal1 to TopMetal1, so every stripe stops at their edges. TopMetal2
# is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 22.68 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width [um $stripe_width] -pitch [um $pitch] \
  -offset [um $offset] -spacing [um $spacing] -starts_with $starts_with
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
