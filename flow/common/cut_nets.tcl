# NETS ACROSS A CUT OF A BAND
# Reads a routed-stage database and its global-route guides, takes the nets
# whose guide runs on a horizontal layer across the vertical cut at CUT_X
# (um) above BAND_Y (um), and names each by the registers, partition pins or
# ports that it joins, looking through buffers and inverters. Prints the count
# of each driver and load pair, which tells what the band carries at the cut.
#
# Inputs (environment): ODB GUIDES CUT_X BAND_Y LAYERS (horizontal layers)

foreach name {ODB GUIDES CUT_X BAND_Y LAYERS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "cut nets: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cut [expr { round($::env(CUT_X) * $dbu) }]
set floor [expr { round($::env(BAND_Y) * $dbu) }]

# GUIDES
set handle [open $::env(GUIDES)]
set crossing {}
set net ""
set guides 0
while { [gets $handle line] >= 0 } {
  set words [split [string trim $line]]
  if { [llength $words] == 1 && $words ni {( )} } {
    set net [lindex $words 0]
  } elseif { [llength $words] == 5 } {
    incr guides
    lassign $words x1 y1 x2 y2 layer
    if { $layer in $::env(LAYERS) && $x1 < $cut && $cut < $x2 && $y1 >= $floor } {
      dict set crossing $net 1
    }
  } elseif { $words ni {( )} && [string trim $line] ne "" } {
    puts "cut nets: line not understood: $line"
    exit 1
  }
}
close $handle
if { $guides == 0 } {
  puts "cut nets: no guides in $::env(GUIDES)"
  exit 1
}

# ENDS
# A register, partition pin or port at the end of a net, through buffers and
# inverters. Names are cut to their module, with bit numbers dropped.
proc passes { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential]
                 && [regexp {_(buf|inv|dlygate)} [$master getName]] }]
}
proc label { inst pin } {
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] isBlock] } {
    return "$name/[regsub -all {\[\d+\]} $pin {}]"
  }
  if { [[$inst getMaster] isSequential] } {
    set parts [split $name .]
    return [expr { [llength $parts] > 2 ? [join [lrange $parts 0 1] .] : [regsub -all {\[\d+\].*} $name {}] }]
  }
  return logic
}
proc ends { net direction depth } {
  set found {}
  if { $depth > 40 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set wanted [expr { $direction eq "down" ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
    if { !$wanted } {
      continue
    }
    if { [passes $inst] } {
      foreach other [$inst getITerms] {
        set onward [expr { $direction eq "down" ? [$other isOutputSignal] : [$other isInputSignal] }]
        if { $onward && [$other getNet] ne "NULL" } {
          lappend found {*}[ends [$other getNet] $direction [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend found [label $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if { ($direction eq "down" && $io eq "OUTPUT") || ($direction eq "up" && $io eq "INPUT") } {
      lappend found "port [regsub -all {\[\d+\]} [$bterm getName] {}]"
    }
  }
  return [lsort -unique $found]
}

set counts [dict create]
set missing 0
foreach name [dict keys $crossing] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    incr missing
    continue
  }
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set key "[join [ends $net up 0] {, }] -> [join [ends $net down 0] {, }]"
  dict incr counts $key
}
if { $missing } {
  puts "cut nets: $missing guided nets are not in the database"
  exit 1
}
puts [format "cut nets: %d nets cross x = %.1f um above y = %.1f um on %s" \
  [dict size $crossing] $::env(CUT_X) $::env(BAND_Y) $::env(LAYERS)]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "cut nets: %4d  %s" $count $key]
}
