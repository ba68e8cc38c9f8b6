# STRIP OUTLINE
# Called by config.mk with the partition's abstract. Prints the die, the core,
# the channel between partitions, the band height and the west edge of
# partition 0, all in um, for DIE_AREA, CORE_AREA and the placement script.

proc fail { message } {
  puts stderr "strip outline: $message"
  exit 1
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

if { [llength $argv] != 1 } {
  fail "usage: tclsh outline.tcl PARTITION_LEF"
}
set lef_file [lindex $argv 0]
if { ![file readable $lef_file] } {
  fail "no partition abstract at $lef_file"
}
set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle

# PARTITION ABSTRACT
# Outline from SIZE, and the TopMetal1 supply stripes, which are the rectangles
# of VDD and VSS that run at least nine tenths of the partition height.
set width ""
set height ""
set pin ""
set layer ""
set stripes(VDD) {}
set stripes(VSS) {}
set input_pin {}
set output_pin {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { lassign $words - width - height }
    PIN { set pin [lindex $words 1] }
    END { if { [lindex $words 1] eq $pin } { set pin "" } }
    OBS { set pin "" }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if { [info exists stripes($pin)] && $layer eq "TopMetal1" } {
        lappend stripes($pin) [lrange $words 1 4]
      }
      if { $pin eq "in_valid" } {
        set input_pin [lrange $words 1 4]
      }
      if { $pin eq "out_valid" } {
        set output_pin [lrange $words 1 4]
      }
    }
  }
}
if { $width eq "" || $height eq "" } {
  fail "$lef_file has no SIZE"
}

set supply_centres {}
foreach net {VDD VSS} {
  set centres {}
  foreach rect $stripes($net) {
    lassign $rect x1 y1 x2 y2
    if { $y2 - $y1 >= 0.9 * $height } {
      lappend centres [expr { ($x1 + $x2) / 2.0 }]
    }
  }
  set centres [lsort -real -unique $centres]
  if { [llength $centres] < 2 } {
    fail "$net has fewer than two TopMetal1 stripes across the partition"
  }
  lappend supply_centres {*}$centres
  set pitch($net) [expr { [lindex $centres 1] - [lindex $centres 0] }]
}
if { abs($pitch(VDD) - $pitch(VSS)) > 0.001 } {
  fail "VDD and VSS stripes differ in pitch ($pitch(VDD), $pitch(VSS))"
}
set supply_pitch $pitch(VDD)

# CHANNEL
# Every partition must sit on the supply pitch, so that the top's TopMetal1
# stripes meet the stripes of all four. The partition width plus one channel is
# therefore a whole number of pitches. The widest such channel within the
# 40 um limit is taken.
set channel_limit 40.0
set site_width 0.48
set channel [expr { $supply_pitch - fmod($width, $supply_pitch) }]
if { $channel >= $supply_pitch - 0.0005 } {
  set channel 0.0
}
if { $channel > $channel_limit } {
  fail [format "partition width %.2f on a supply pitch of %.2f needs a channel of %.2f um, over the %.0f um limit" \
    $width $supply_pitch $channel $channel_limit]
}
while { $channel + $supply_pitch <= $channel_limit } {
  set channel [expr { $channel + $supply_pitch }]
}

# BANDS AND MARGINS
# Each band is 15 rows (56.7 um), with one more row of margin to the die edge,
# since the core must start on the row grid. At 13 rows the north band
# overflowed Metal3 in the global route estimate between the input register
# and the two west partitions. The partition outline is derived for this band
# height, so the two change together. The west end is 250 um up to the next
# site. Partition 3 ends at the east edge of the die.
set row_height 3.78
set band [expr { 15 * $row_height }]
set margin_y $row_height
set margin_west [expr { 2 * $site_width }]
set west_end [snap_up 250.0 $site_width]

set die_width [expr { $west_end + 4 * $width + 3 * $channel }]
set die_height [expr { 2 * $margin_y + 2 * $band + $height }]
set aspect [expr { $die_width / $die_height }]
if { abs($aspect - 4.5) > 0.01 } {
  fail [format "die %.2f x %.2f has an aspect of %.3f, not 4.5 within 0.01" $die_width $die_height $aspect]
}

# PORT CENTRES
# Midway between the input pins (in_valid) of partitions 1 and 2, and midway
# between their output pins (out_valid), where the distribution and the merge
# are equally far from the two near partitions. A level may put its
# beamformer and result ports and its centre stages there.
foreach {name rect} [list in_valid $input_pin out_valid $output_pin] {
  if { [llength $rect] != 4 } {
    fail "$lef_file has no $name pin"
  }
  set pin_x [expr { ([lindex $rect 0] + [lindex $rect 2]) / 2.0 }]
  lappend pin_centres [snap_up [expr { $west_end + 1.5 * ($width + $channel) + $pin_x }] $site_width]
}
lassign $pin_centres pin_centre result_centre

puts [format "%.3f %.3f %.3f %.3f  %.3f %.3f %.3f %.3f  %.3f %.3f %.3f %.3f %.3f %.3f" \
  0 0 $die_width $die_height \
  $margin_west $margin_y $die_width [expr { $die_height - $margin_y }] \
  $channel $band $west_end $aspect $pin_centre $result_centre]
