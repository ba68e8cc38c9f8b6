# CLOCK BALANCE
# The chains are first built on the placement estimate and planned again from
# the measured times. Each group ends with the chain that measured best. The
# trim after routing corrects them on the extracted wires.
clock_groups::setup

# The trunk, taps and pin drivers stand where the tree left them, legal, and
# the chain stages are legalized round them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^clock_(trunk|drop|tap|pin)} [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
clock_groups::find
clock_groups::keep 0

# New stages are legalized before they are timed, since a stage that lands
# away from its tap in a full stretch of band brings wire with it.
proc balance_refresh { } {
  detailed_placement
  estimate_parasitics -placement
}
clock_groups::calibrate balance_refresh

set count [llength $clock_groups::groups]
set best [lrepeat $count {1e9 {}}]
for { set round 0 } { $round < $::env(CLOCK_BALANCE_ROUNDS) } { incr round } {
  balance_refresh
  clock_groups::find
  set times [clock_groups::measure]
  if { $round == 0 } {
    clock_groups::targets $times
    clock_groups::common_delay $times
    balance_refresh
    set times [clock_groups::measure]
  }
  set changes 0
  for { set index 0 } { $index < $count } { incr index } {
    set miss [clock_groups::miss [lindex $times $index]]
    if { $round > 0 && $miss < [lindex $best $index 0] } {
      lset best $index [list $miss [clock_groups::layout_of $index]]
    }
    incr changes [clock_groups::reshape $index [clock_groups::plan $index [lindex $times $index]]]
  }
  puts "clock balance: round $round, $changes stages changed"
  if { $changes == 0 } {
    break
  }
}

# BEST CHAINS
if { $changes > 0 } {
  for { set index 0 } { $index < $count } { incr index } {
    if { [lindex $best $index 0] < 1e9 } {
      clock_groups::reshape $index [lindex $best $index 1]
    }
  }
  balance_refresh
}
clock_groups::keep 1
clock_groups::report "clock balance" [clock_groups::measure]
