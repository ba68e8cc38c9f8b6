# READ DATA REGISTERS
# Clock to A_DOUT takes about 6.5 ns at the slow corner, so each register that
# captures A_DOUT is moved beside its pin, in the pin channel, before the cells
# are legalized. Global placement pulls them toward their loads instead.

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  set box [$sram getBBox]

  # First row on the pin side, which faces down in R0 and up in MX
  set below {}
  set above {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    if { [$row_box yMax] <= [$box yMin] } {
      lappend below [$row_box yMin]
    } elseif { [$row_box yMin] >= [$box yMax] } {
      lappend above [$row_box yMin]
    }
  }
  if { [$sram getOrient] eq "R0" } {
    set first_row [tcl::mathfunc::max {*}$below]
    set row_step [expr { -$row_height }]
  } else {
    set first_row [tcl::mathfunc::min {*}$above]
    set row_step $row_height
  }

  set registers {}
  foreach iterm [$sram getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    [$iterm getNet] setDoNotTouch 0
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if { [$register isBlock] || ![[$register getMaster] isSequential] } {
        continue
      }
      lappend registers [list $pin_x $register]
    }
  }

  # Two rows, alternate registers in each, packed from the west
  set row_end [dict create 0 [$box xMin] 1 [$box xMin]]
  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set row [expr { $index % 2 }]
    set width [[$register getMaster] getWidth]
    set x [expr { max($pin_x - $width / 2, [dict get $row_end $row]) }]
    set x [expr { [$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    set x [expr { min($x, [$box xMax] - $width) }]
    $register setLocation $x [expr { $first_row + $row * $row_step }]
    dict set row_end $row [expr { $x + $width }]
    incr index
    incr moved
  }
}
puts "read data registers: $moved moved to the SRAM pins"

# SPARE CELLS
if { [info exists ::env(SPARE_SITES)] } {
  source [file join [file dirname [info script]] .. common spares.tcl]
}

# SCAN CHAINS
# Stitched once the read data registers sit at their pins, so that the chains follow them.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common report_place.tcl]
