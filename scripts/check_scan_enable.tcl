# INPUTS
if { ![info exists ::env(LAYOUT_ODB)] || $::env(LAYOUT_ODB) eq "" } {
  puts "scan enable check: LAYOUT_ODB is not set"
  exit 1
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set fanout_limit [expr { [info exists ::env(MAX_FANOUT)] ? $::env(MAX_FANOUT) : 8 }]
set faults 0

proc fault { message } {
  global faults
  puts "FAULT $message"
  incr faults
}

# TREE FROM THE PORT
# Buffers and inverters are followed. Every other pin on the way is an end of
# the tree and must be a test enable.
set port [$block findBTerm scan_en]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  puts "scan enable check: no scan_en port"
  exit 1
}
set nets [list [list [$port getNet] 0]]
set reached [dict create]
set buffers 0
set depth 0
set widest 0
while { [llength $nets] > 0 } {
  set nets [lassign $nets entry]
  lassign $entry net level
  set depth [expr { max($depth, $level) }]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      incr buffers
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [list [$output getNet] [expr { $level + 1 }]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SCE" } {
      dict set reached [$inst getName] 1
    } elseif { ![[$inst getMaster] isBlock] } {
      fault "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
  set widest [expr { max($widest, $sinks) }]
  if { $sinks > $fanout_limit } {
    fault "net [$net getName] of the scan_en tree drives $sinks pins, over $fanout_limit"
  }
}

# EVERY TEST ENABLE REACHED
set enables 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable eq "NULL" } {
    continue
  }
  incr enables
  if { ![dict exists $reached [$inst getName]] } {
    fault "[$inst getName]/SCE is not driven from scan_en"
  }
}
if { $enables == 0 } {
  fault "no test enable pins in the design"
}

puts "scan enable check: $enables test enables, $buffers buffers, $depth levels, widest net $widest pins (limit $fanout_limit), $faults faults"
if { $faults > 0 } {
  exit 1
}
