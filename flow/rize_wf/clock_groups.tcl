# CLOCK GROUPS
# Each tap and each partition pin driver of the trunk heads a group. A tap's
# time is the mean late arrival at its registers, a pin's time the arrival at
# the partition pin plus the partition's insertion delay from its timing view.
# A chain of clock buffers just ahead of each head brings every group to one
# target time at each corner. The procedures here serve the balance after the
# tree and the trim after routing.

namespace eval clock_groups {
  variable groups {}
  variable base_delay {}
  variable other_delay {}
  variable touched {}
  variable target {}
}

proc clock_groups::setup { } {
  variable slow
  variable fast
  variable budget $::env(CLOCK_SKEW_BUDGET)
  variable masters $::env(CLOCK_BUFFERS)
  variable base ""
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if { $base eq "" || [$master getWidth] < [[[ord::get_db] findMaster $base] getWidth] } {
      set base $name
    }
  }
  variable block [ord::get_db_block]
  set corners [lmap scene [sta::scenes] { $scene name }]
  if { [llength $corners] != 2 } {
    error "clock groups: two corners expected, found $corners"
  }
  foreach corner $corners {
    if { ![dict exists $budget $corner] } {
      error "clock groups: no skew budget for corner $corner"
    }
  }
  lassign $corners slow fast
  if { [dict get $budget $slow] < [dict get $budget $fast] } {
    lassign $corners fast slow
  }

  # The late cell derate of the constraints applies inside the partition
  # as at the top.
  variable derate 1.0
  set handle [open $::env(CONSTRAINTS_SDC)]
  regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} [read $handle] -> derate
  close $handle
}

proc clock_groups::late { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if { ![regexp {\([^ ]+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] } {
    error "clock groups: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc clock_groups::pin_of { iterm } {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# PARTITION INSERTION DELAY
# max_clock_tree_path of the partition's clock pin at the pin's slew, from
# the view of each corner
proc clock_groups::table_value { text template values slew } {
  set pattern [string cat {lu_table_template\s*\(\s*} $template {\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
  if { ![regexp $pattern $text -> index] } {
    error "clock groups: no template $template in the partition view"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr { [llength $index] - 1 }]
  for { set i 1 } { $i < $last && $slew > [lindex $index $i] } { incr i } {}
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }
}

proc clock_groups::view_insertion { corner cell pin slew } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at] } {
      continue
    }
    if { ![regexp -indices -start [lindex $cell_at 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text pin_at] } {
      break
    }
    set rest [string range $text [lindex $pin_at 1] end]
    if { [regexp -indices {\n\s*pin\s*\(} $rest next_pin] } {
      set rest [string range $rest 0 [lindex $next_pin 0]]
    }
    if { [regexp {max_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $rest -> \
      template values] } {
      set insertion [table_value $text $template $values $slew]
      # With CLOCK_PARTITION_TARGET = boundary the target is the partition's
      # boundary registers, from the file beside the view, at the pin's slew
      if { [info exists ::env(CLOCK_PARTITION_TARGET)] && $::env(CLOCK_PARTITION_TARGET) eq "boundary" } {
        set boundary_file [file rootname $file].boundary
        if { [catch { open $boundary_file } handle] } {
          error "clock groups: no boundary registers file $boundary_file beside the $corner view"
        }
        set line [gets $handle]
        close $handle
        if { ![regexp {boundary_mean ([0-9.]+)} $line -> mean] } {
          error "clock groups: no boundary mean in $boundary_file"
        }
        set insertion [expr { $mean + $insertion - [table_value $text $template $values 0.0] }]
      }
      return $insertion
    }
    break
  }
  error "clock groups: no max_clock_tree_path for $cell/$pin in the $corner view"
}

# GROUPS
# Chains are the clock_delay buffers ahead of a head. The trunk is kept from
# repair, so heads, chains and their nets are freed while chains change.
proc clock_groups::find { } {
  variable groups {}
  variable block
  variable masters
  variable derate
  variable slow
  variable fast
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match clock_tap_* $name] } {
      set kind tap
    } elseif { [string match clock_pin_* $name] } {
      set kind pin
    } else {
      continue
    }
    set chain {}
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while { $driver ne "NULL" && [string match clock_delay* [[$driver getInst] getName]] } {
      set chain [linsert $chain 0 [$driver getInst]]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set ends {}
    set queue [list [[$inst findITerm X] getNet]]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set load [$iterm getInst]
        if { $kind eq "tap" && [[$load getMaster] getName] in $masters } {
          lappend queue [[$load findITerm X] getNet]
        } else {
          lappend ends $iterm
        }
      }
    }
    set head_out [pin_of [$inst findITerm X]]
    set offset {}
    foreach corner [list $slow $fast] {
      if { $kind eq "tap" } {
        set times [lmap iterm $ends { late [pin_of $iterm] $corner }]
        set time [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      } else {
        set end [lindex $ends 0]
        set pin [pin_of $end]
        set insertion [view_insertion $corner [[[$end getInst] getMaster] getName] [[$end getMTerm] getName] \
          [get_property $pin slew_max]]
        set time [expr { [late $pin $corner] + $derate * $insertion }]
      }
      dict set offset $corner [expr { $time - [late $head_out $corner] }]
    }
    lappend groups [dict create name $name head $inst head_out $head_out offset $offset chain $chain]
  }
}

proc clock_groups::keep { on } {
  variable groups
  set command [expr { $on ? "set_dont_touch" : "unset_dont_touch" }]
  foreach group $groups {
    set head [dict get $group head]
    $command [get_cells [$head getName]]
    foreach stage [dict get $group chain] {
      $command [get_cells [$stage getName]]
      $command [get_nets [[[$stage findITerm X] getNet] getName]]
    }
    set feed [lindex [concat [dict get $group chain] [list $head]] 0]
    $command [get_nets [[[$feed findITerm A] getNet] getName]]
  }
}

proc clock_groups::measure { } {
  variable groups
  variable slow
  variable fast
  lmap group $groups {
    set time {}
    foreach corner [list $slow $fast] {
      dict set time $corner [expr { [late [dict get $group head_out] $corner] + [dict get $group offset $corner] }]
    }
    set time
  }
}

# CHAIN MODEL
# A chain is a row of stages of the smallest approved buffer, in which every
# other stage, never the first or the last, may be of another buffer. The
# model counts each plain stage at its measured delay and each other buffer by
# the change that putting it between plain stages makes, so both ends of a
# chain keep their surroundings whatever its length.
proc clock_groups::chain_layout { length others } {
  variable base
  set layout [lrepeat $length $base]
  set position 1
  foreach {master count} $others {
    for { } { $count > 0 } { incr count -1 } {
      lset layout $position $master
      incr position 2
    }
  }
  return $layout
}

proc clock_groups::chain_delay { layout } {
  variable base
  variable base_delay
  variable other_delay
  variable slow
  variable fast
  set delay_slow [expr { [llength $layout] * [dict get $base_delay $slow] }]
  set delay_fast [expr { [llength $layout] * [dict get $base_delay $fast] }]
  foreach master $layout {
    if { $master ne $base } {
      set delay_slow [expr { $delay_slow + [dict get $other_delay $master $slow] }]
      set delay_fast [expr { $delay_fast + [dict get $other_delay $master $fast] }]
    }
  }
  list $delay_slow $delay_fast
}

proc clock_groups::layout_of { index } {
  variable groups
  lmap stage [dict get [lindex $groups $index] chain] { [$stage getMaster] getName }
}

# Brings a group's chain to a layout: stages change cell in place, and the
# end at the head grows or shrinks.
proc clock_groups::reshape { index layout } {
  variable groups
  set changes 0
  set chain [dict get [lindex $groups $index] chain]
  for { set position 0 } { $position < [llength $layout] } { incr position } {
    set master [lindex $layout $position]
    if { $position >= [llength $chain] } {
      add_stage $index $master
      incr changes
    } elseif { [[[lindex $chain $position] getMaster] getName] ne $master } {
      replace_cell [get_cells [[lindex $chain $position] getName]] $master
      lappend clock_groups::touched [lindex $chain $position]
      incr changes
    }
  }
  foreach stage [lrange $chain [llength $layout] end] {
    remove_stage $index $stage
    incr changes
  }
  return $changes
}

# The first group's chain of seven plain stages gives the plain delay, and one
# other buffer at a time in its middle the change that it makes.
proc clock_groups::calibrate { refresh } {
  variable base
  variable base_delay {}
  variable other_delay {}
  variable masters
  variable slow
  variable fast
  reshape 0 [lrepeat 7 $base]
  eval $refresh
  set plain [lindex [measure] 0]
  set stages [dict get [lindex $clock_groups::groups 0] chain]
  foreach corner [list $slow $fast] {
    set sum 0.0
    foreach stage [lrange $stages 1 5] {
      set sum [expr { $sum + [late [pin_of [$stage findITerm X]] $corner] - [late [pin_of [$stage findITerm A]] $corner] }]
    }
    dict set base_delay $corner [expr { $sum / 5 }]
  }
  foreach master $masters {
    if { $master eq $base } {
      continue
    }
    reshape 0 [lreplace [lrepeat 7 $base] 3 3 $master]
    eval $refresh
    set time [lindex [measure] 0]
    foreach corner [list $slow $fast] {
      dict set other_delay $master $corner [expr { [dict get $time $corner] - [dict get $plain $corner] }]
    }
  }
  reshape 0 [lrepeat 7 $base]
  eval $refresh
  puts "clock groups: plain stage $base_delay, other buffers $other_delay"
  set property [odb::dbStringProperty_find [ord::get_db_block] clock_chain_model]
  if { $property eq "NULL" } {
    odb::dbStringProperty_create [ord::get_db_block] clock_chain_model [list $base_delay $other_delay]
  } else {
    $property setValue [list $base_delay $other_delay]
  }
}

# The model of the balance after the tree, kept in the database
proc clock_groups::stored_model { } {
  variable base_delay
  variable other_delay
  set property [odb::dbStringProperty_find [ord::get_db_block] clock_chain_model]
  if { $property eq "NULL" } {
    error "clock groups: the database holds no chain model from the balance after the tree"
  }
  lassign [$property getValue] base_delay other_delay
}

# TARGETS
# A plain stage adds r times as much delay at the slow corner as at the fast
# one. Weighted by the budgets, the best a group can reach is set by its
# q = fast time - slow time / r, so the fast target sits midway across the
# groups' q and the slow target as early as every group allows, plus a reserve
# that leaves every chain room to shorten in the trim.
proc clock_groups::targets { times } {
  variable groups
  variable base_delay
  variable budget
  variable slow
  variable fast
  variable target
  set ratio [expr { [dict get $base_delay $slow] / [dict get $base_delay $fast] }]
  set weight_slow [dict get $budget $slow]
  set weight_fast [dict get $budget $fast]
  set weight [expr { $weight_fast + $weight_slow / $ratio }]
  set qs {}
  set bare {}
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [chain_delay [layout_of $index]] chain_slow chain_fast
    set time [lindex $times $index]
    set time_slow [expr { [dict get $time $slow] - $chain_slow }]
    set time_fast [expr { [dict get $time $fast] - $chain_fast }]
    lappend qs [expr { $time_fast - $time_slow / $ratio }]
    lappend bare [list $time_slow $time_fast]
  }
  set delta [expr { ([tcl::mathfunc::min {*}$qs] + [tcl::mathfunc::max {*}$qs]) / 2 }]
  set target_slow -1e9
  foreach pair $bare {
    lassign $pair time_slow time_fast
    set needed [expr { ($weight_fast * $time_slow - $weight_slow * ($delta - $time_fast)) / $weight }]
    set target_slow [expr { max($target_slow, $needed + $::env(CLOCK_CHAIN_RESERVE)) }]
  }
  set target [dict create $slow $target_slow $fast [expr { $target_slow / $ratio + $delta }]]
  puts [format "clock groups: %d groups, plain stage %.3f ns %s and %.3f ns %s, targets %.3f ns and %.3f ns, least miss %.2f of the budget" \
    [llength $groups] [dict get $base_delay $slow] $slow [dict get $base_delay $fast] $fast $target_slow \
    [dict get $target $fast] [expr { ([tcl::mathfunc::max {*}$qs] - [tcl::mathfunc::min {*}$qs]) / 2 / $weight }]]
}

# COMMON DELAY
# Plain stages ahead of the register trunk take the delay that every tap
# needs, less the reserve.
proc clock_groups::common_delay { times } {
  variable groups
  variable target
  variable base
  variable base_delay
  variable slow
  variable block
  set least 1e9
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    if { [string match clock_tap_* [dict get [lindex $groups $index] name]] } {
      lassign [chain_delay [layout_of $index]] chain_slow
      set need [expr { [dict get $target $slow] - [dict get [lindex $times $index] $slow] + $chain_slow }]
      set least [expr { min($least, $need) }]
    }
  }
  set count [expr { max(0, int(floor(($least - $::env(CLOCK_CHAIN_RESERVE)) / [dict get $base_delay $slow]))) }]
  set first [$block findInst clock_trunk_r_1]
  lassign [$first getLocation] x y
  set dbu [$block getDefUnits]
  unset_dont_touch [get_cells [$first getName]]
  unset_dont_touch [get_nets [[[$first findITerm A] getNet] getName]]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set inst [insert_buffer -buffer_cell $base -load_pins [pin_of [$first findITerm A]] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clock_common -net_name clock_common]
    set_dont_touch $inst
    set net [[[$block findInst [get_full_name $inst]] findITerm X] getNet]
    $net setSigType CLOCK
  }
  set_dont_touch [get_cells [$first getName]]
  puts "clock groups: $count plain stages ahead of the register trunk"
}

# CHAIN PLANS
proc clock_groups::miss { time } {
  variable target
  variable budget
  variable slow
  variable fast
  expr { max(abs([dict get $target $slow] - [dict get $time $slow]) / [dict get $budget $slow],
             abs([dict get $target $fast] - [dict get $time $fast]) / [dict get $budget $fast]) }
}

# The layout that brings a group nearest its targets, from its time less the
# model's delay of its present chain
proc clock_groups::plan { index time } {
  variable target
  variable budget
  variable slow
  variable fast
  variable other_delay
  lassign [chain_delay [layout_of $index]] chain_slow chain_fast
  set need_slow [expr { [dict get $target $slow] - [dict get $time $slow] + $chain_slow }]
  set need_fast [expr { [dict get $target $fast] - [dict get $time $fast] + $chain_fast }]
  set others [dict keys $other_delay]
  set best_miss 1e9
  set best {}
  for { set length 0 } { $length <= $::env(CLOCK_CHAIN_LONGEST) } { incr length } {
    set room [expr { max(0, ($length - 1) / 2) }]
    # every split of up to room stages among the other buffers
    set counts [lrepeat [llength $others] 0]
    while { 1 } {
      set pairs [concat {*}[lmap master $others count $counts { list $master $count }]]
      set layout [chain_layout $length $pairs]
      lassign [chain_delay $layout] delay_slow delay_fast
      set miss [expr { max(abs($need_slow - $delay_slow) / [dict get $budget $slow],
                           abs($need_fast - $delay_fast) / [dict get $budget $fast]) }]
      if { $miss < $best_miss - 1e-9 } {
        set best_miss $miss
        set best $layout
      }
      set position 0
      while { $position < [llength $others] } {
        lset counts $position [expr { [lindex $counts $position] + 1 }]
        if { [tcl::mathop::+ 0 {*}$counts] <= $room } {
          break
        }
        lset counts $position 0
        incr position
      }
      if { $position == [llength $others] } {
        break
      }
    }
  }
  return $best
}

proc clock_groups::add_stage { index master } {
  variable groups
  variable block
  set group [lindex $groups $index]
  set head [dict get $group head]
  lassign [$head getLocation] x y
  set dbu [$block getDefUnits]
  set inst [insert_buffer -buffer_cell $master -load_pins [pin_of [$head findITerm A]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name clock_delay -net_name clock_delay]
  set stage [$block findInst [get_full_name $inst]]
  lappend clock_groups::touched $stage
  [[$stage findITerm X] getNet] setSigType CLOCK
  dict lappend group chain $stage
  lset groups $index $group
}

proc clock_groups::remove_stage { index stage } {
  variable groups
  set group [lindex $groups $index]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $stage } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  dict set group chain [lsearch -all -inline -not -exact [dict get $group chain] $stage]
  lset groups $index $group
}

proc clock_groups::report { label times } {
  variable groups
  variable target
  variable slow
  variable fast
  set worst 0.0
  foreach group $groups time $times {
    set worst [expr { max($worst, [miss $time]) }]
    puts [format "%s: %-20s %2d stages, %s %+.3f ns, %s %+.3f ns, %.2f of the budget" $label [dict get $group name] \
      [llength [dict get $group chain]] $slow [expr { [dict get $time $slow] - [dict get $target $slow] }] \
      $fast [expr { [dict get $time $fast] - [dict get $target $fast] }] [miss $time]]
  }
  puts [format "%s: worst group %.2f of the budget" $label $worst]
}
