# Rows stop a halo short of each partition. Across the channels this keeps
# cells off the partition's sides; along the bands it is one row, which keeps
# the rails clear of the partition's obstruction at its edge.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# EAST EDGE
# The core runs to the die's east edge, where P3 ends, and the wells of the
# cells at the row ends reached 0.24 um past the outline. The rows there end
# two sites short, as the west margin does.
set block [ord::get_db_block]
set die_east [[$block getDieArea] xMax]
set trimmed 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set box [$row getBBox]
  if { [$box xMax] <= $die_east - 2 * $site_width } {
    continue
  }
  lassign [$row getOrigin] x y
  set sites [expr { ($die_east - 2 * $site_width - $x) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
  incr trimmed
}
puts "rows: $trimmed rows end two sites short of the east edge"
