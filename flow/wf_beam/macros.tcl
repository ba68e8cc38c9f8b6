# SRAM COLUMN
# The four SRAMs stand in one column against the east edge of the core, as two
# face-to-face pairs. In each pair the upper macro is R0 with its pins down and
# the lower one is MX with its pins up, so both pin edges open onto one channel.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  error "expected four $sram_master instances, found [llength $srams]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# Pin channel of 24 rows (90.72 um) inside a pair, 2 rows between the pairs.
# A pair's SRAM nets all leave through the channel's west mouth, which at 16
# and 20 rows ended over capacity in the global route.
set channel [expr { 24 * $row_height }]
set gap [expr { 2 * $row_height }]

# Column position, snapped to the site and row grid of the core
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set x [expr { $core_x0 + (([$core xMax] - $sram_width - $core_x0) / $site_width) * $site_width }]
set top [expr { $core_y0 + (([$core yMax] - $sram_height - $core_y0) / $row_height) * $row_height }]

# Macros 0 and 1 (buffer half 0) form the north pair, 2 and 3 the south pair
set pair_pitch [expr { 2 * $sram_height + $channel + $gap }]
foreach {upper lower} $srams pair {0 1} {
  set upper_y [expr { $top - $pair_pitch * $pair }]
  set lower_y [expr { $upper_y - $channel - $sram_height }]
  place_macro -macro_name $upper -orientation R0 -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($upper_y) / $dbu }]]
  place_macro -macro_name $lower -orientation MX -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($lower_y) / $dbu }]]
}

foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM %s %s at (%.2f, %.2f) to (%.2f, %.2f)" $name [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# PIN CHANNELS
# Only the registers and ties at the SRAM pins belong in a channel. A partial
# blockage caps its density, so other logic stays in the logic column and the
# channel keeps its tracks for the SRAM pins.
set channel_density 40
foreach pair {0 1} {
  set channel_top [expr { $top - $pair_pitch * $pair }]
  set channel_bottom [expr { $channel_top - $channel }]
  set blockage [odb::dbBlockage_create $block $x $channel_bottom \
    [expr { $x + $sram_width }] $channel_top]
  $blockage setMaxDensity $channel_density
}

# EAST EDGE
# The strip between the SRAM column and the east die edge is only a few tracks
# wide, and the global route sent read data down it in long detours (up to 138%
# of its capacity). It is closed to Metal2 to Metal4 beside the column.
set die [$block getDieArea]
set column_bottom [expr { $top - $pair_pitch - $channel - $sram_height }]
foreach layer {Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { $x + $sram_width }] $column_bottom [$die xMax] [$die yMax]
}
