# PIN DENSITY
# Signal pins and cell area in square tiles of a saved database, densest
# first, to find the cells under a global-route hotspot. Nothing is written
# back.
#   ODB     database to read
#   TILE    tile side in um
#   COUNT   tiles to list
#   WINDOW  optional x0 y0 x1 y1 in um: also list the masters of the cells
#           whose centre lies inside it

foreach name {ODB TILE COUNT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "pin density: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tile [expr { $::env(TILE) * $dbu }]
set window {}
if { [info exists ::env(WINDOW)] && $::env(WINDOW) ne "" } {
  set window $::env(WINDOW)
  if { [llength $window] != 4 } {
    puts "pin density: WINDOW needs x0 y0 x1 y1"
    exit 1
  }
}

# Logic cells only
set pins [dict create]
set area [dict create]
set masters [dict create]
set window_cells 0
set window_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {fill|decap|tap} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set key [list [expr { int($x / $tile) }] [expr { int($y / $tile) }]]
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      incr count
    }
  }
  set cell_area [expr { double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  if { ![dict exists $pins $key] } {
    dict set pins $key 0
    dict set area $key 0.0
  }
  dict incr pins $key $count
  dict set area $key [expr { [dict get $area $key] + $cell_area }]

  if { $window ne {} } {
    lassign $window x0 y0 x1 y1
    set x [expr { $x / $dbu }]
    set y [expr { $y / $dbu }]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      dict incr masters [$master getName]
      incr window_cells
      set window_area [expr { $window_area + $cell_area }]
    }
  }
}

set side $::env(TILE)
set tiles {}
dict for {key count} $pins {
  lappend tiles [list $key $count [dict get $area $key]]
}
puts [format "%d tiles of %.1f um hold logic cells" [llength $tiles] $side]
foreach entry [lrange [lsort -integer -index 1 -decreasing $tiles] 0 [expr { $::env(COUNT) - 1 }]] {
  lassign $entry key count cell_area
  lassign $key column row
  puts [format "tile (%7.1f, %7.1f)  %4d pins  %5.0f um2 of cells  %3.0f%%" \
    [expr { $column * $side }] [expr { $row * $side }] $count $cell_area \
    [expr { 100.0 * $cell_area / ($side * $side) }]]
}

if { $window ne {} } {
  lassign $window x0 y0 x1 y1
  puts [format "window (%s, %s) to (%s, %s): %d cells, %.0f um2, %.0f%% of the window" \
    $x0 $y0 $x1 $y1 $window_cells $window_area [expr { 100.0 * $window_area / (($x1 - $x0) * ($y1 - $y0)) }]]
  foreach {name count} [lsort -stride 2 -integer -index 1 -decreasing $masters] {
    puts [format "  %-20s %4d" $name $count]
  }
}
