# INPUTS
foreach name {LAYOUT_ODB SDC_FILE LIB_FILES REPORT_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "placement check: $name is not set"
    exit 1
  }
}
read_db $::env(LAYOUT_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set faults 0

proc fault { message } {
  global faults
  puts "FAULT $message"
  incr faults
}

proc overlap { box other } {
  expr { [$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
         [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin] }
}

# NAME MATCHING
# Each pattern of a query is looked up on its own while the SDC is read, so that
# one pattern that matches nothing is caught inside a list that otherwise matches.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_$query
  proc $query { args } [string map [list QUERY $query] {
    global unmatched
    set flags {}
    set patterns {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in {-filter -of_objects -hsc} } {
        lappend flags $word [lindex $args [incr index]]
      } elseif { [string match -* $word] } {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if { "-of_objects" ni $flags && "-quiet" ni $flags } {
      foreach pattern $patterns {
        if { ![llength [ci_QUERY -quiet {*}$flags $pattern]] } {
          lappend unmatched "QUERY $pattern"
        }
      }
    }
    return [ci_QUERY {*}$args]
  }]
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
foreach query $unmatched {
  fault "[file tail $::env(SDC_FILE)]: $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
# The command returns 1 when it finds nothing, and its report must also be empty.
set report $::env(REPORT_DIR)/[file rootname [file tail $::env(SDC_FILE)]]_setup.rpt
set clean [check_setup -verbose -unconstrained_endpoints > $report]
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if { !$clean || $text ne "" } {
  fault "[file tail $::env(SDC_FILE)]: unconstrained endpoints, listed in $report"
  puts [join [lrange [split $text "\n"] 0 20] "\n"]
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { ![llength $macros] } {
  fault "no macro in the layout"
}

foreach macro $macros {
  set name [$macro getName]
  set master [$macro getMaster]
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault "$name is [$macro getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "$name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fault "$name at ($x $y) is off the manufacturing grid"
  }

  # The orientation must be one that the LEF's symmetry allows
  set orient [$macro getOrient]
  set allowed {R0}
  if { [$master getSymmetryX] } { lappend allowed MX }
  if { [$master getSymmetryY] } { lappend allowed MY }
  if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
  if { [$master getSymmetryR90] } { lappend allowed R90 R270 MXR90 MYR90 }
  if { $orient ni $allowed } {
    fault "$name in $orient, which [$master getName] does not allow"
  }

  foreach other $macros {
    if { $other ne $macro && [overlap $box [$other getBBox]] } {
      fault "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if { [overlap $box [$row getBBox]] } {
      fault "row [$row getName] runs under $name"
    }
  }
}

# CELL PLACEMENT
set placement_report $::env(REPORT_DIR)/placement.rpt
if { [catch { check_placement -verbose -report_file_name $placement_report } message] } {
  fault "illegal placement: $message"
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      if { $unconnected < 20 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [[$iterm getMTerm] getSigType] net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 20 } {
  fault "[expr { $unconnected - 20 }] more supply pins are unconnected"
}
foreach type {POWER GROUND} {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq $type } {
      lappend nets $net
    }
  }
  if { ![llength $nets] } {
    fault "no $type net"
  }
  foreach net $nets {
    if { ![llength [$net getBTerms]] || ![llength [$net getSWires]] } {
      fault "[$net getName] has no pin or no grid"
    }
  }
}

# VERDICT
if { $faults } {
  puts "placement check: $faults faults with [file tail $::env(SDC_FILE)]"
  exit 1
}
puts "placement check: clean with [file tail $::env(SDC_FILE)], [llength $macros] macros"
exit 0
