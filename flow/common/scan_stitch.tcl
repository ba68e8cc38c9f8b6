# SCAN CHAINS
# The order follows the placed flops, so this runs after global placement. The
# swap after the floorplan left every SCD on its own Q.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of each chain, by chain number
set chain_clocks {clk_core clk_core clk_core clk_core clk_fabric}

# Instances whose flops are synchronizers, by instance name
set sync_patterns {*_sync *_level}

set report_file [expr { [info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) \
  : "$::env(REPORTS_DIR)/3_3_scan_chains.rpt" }]

proc pin_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Tie cells and nets that drive nothing once a pin leaves them are removed
proc drop_if_unused { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set sinks 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend ties [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    return
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc reconnect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  drop_if_unused $old
}

# CLOCK OF EACH FLOP
# The clock pin is traced back through clock gates, buffers and inverters to
# the clock port.
array unset ::scan_clock_cache
proc clock_of { net } {
  global scan_clock_cache
  set start $net
  set seen {}
  while { ![info exists scan_clock_cache($net)] } {
    lappend seen $net
    set source ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set source [$bterm getName]
      }
    }
    if { $source ne "" } {
      set scan_clock_cache($net) $source
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      set next [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] && [llength $inputs] == 1 } {
      set next [[lindex $inputs 0] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $master [$driver getName]"
    }
    if { $next eq "NULL" || $next in $seen } {
      error "scan stitch: the clock of [$start getName] cannot be traced past [$driver getName]"
    }
    set net $next
  }
  foreach visited $seen {
    set scan_clock_cache($visited) $scan_clock_cache($net)
  }
  return $scan_clock_cache($net)
}

proc is_synchronizer { name patterns } {
  foreach level [lrange [split $name .] 0 end-1] {
    foreach pattern $patterns {
      if { [string match $pattern $level] } {
        return 1
      }
    }
  }
  return 0
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
set sync_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set scan_data [$inst findITerm SCD]
  if { $scan_data eq "NULL" } {
    if { [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]] } {
      error "scan stitch: [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  set sync [is_synchronizer [string map {\\ {}} [$inst getName]] $sync_patterns]
  incr sync_count $sync
  dict lappend flops [clock_of $clock_net] [list $inst {*}[pin_center $inst] $sync]
}

# PARTITIONS ON THE WAY
# Every block with scan ports is passed through, west to east
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL" } {
    lappend partitions [list $inst [[$inst getBBox] xMin]]
  }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]

# CHAINS
set chains {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  if { [$block findBTerm "scan_out\[$chain\]"] eq "NULL" } {
    error "scan stitch: scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  if { $chain >= [llength $chain_clocks] } {
    error "scan stitch: no clock is given for chain $chain"
  }
  lappend chains $chain
}
if { [llength $chains] == 0 } {
  error "scan stitch: the design has no scan_in ports"
}
dict for {clock members} $flops {
  if { $clock ni [lmap chain $chains { lindex $chain_clocks $chain }] } {
    error "scan stitch: [llength $members] flops on $clock, which has no chain"
  }
}

# NEAREST NEIGHBOUR ORDER
# Each chain grows from both ends, the front from its scan input and the back
# from its end, each time by the nearest free flop. The chains of a clock take
# turns until each has its share. Flops are binned on a grid so that each
# search looks at nearby bins first.
proc take_nearest { point } {
  global scan_grid scan_grid_x0 scan_grid_y0 scan_grid_step scan_grid_columns scan_grid_rows scan_position
  lassign $point x y
  set column [expr { min(max(int(($x - $scan_grid_x0) / $scan_grid_step), 0), $scan_grid_columns - 1) }]
  set row [expr { min(max(int(($y - $scan_grid_y0) / $scan_grid_step), 0), $scan_grid_rows - 1) }]
  set best -1
  set best_distance 0
  set rings [expr { max($scan_grid_columns, $scan_grid_rows) }]
  for { set ring 0 } { $ring <= $rings } { incr ring } {
    if { $best >= 0 && $best_distance <= ($ring - 1) * $scan_grid_step } {
      break
    }
    for { set i [expr { $column - $ring }] } { $i <= $column + $ring } { incr i } {
      if { $i < 0 || $i >= $scan_grid_columns } {
        continue
      }
      set edge [expr { $i == $column - $ring || $i == $column + $ring }]
      set step [expr { $edge || $ring == 0 ? 1 : 2 * $ring }]
      for { set j [expr { $row - $ring }] } { $j <= $row + $ring } { incr j $step } {
        if { $j < 0 || $j >= $scan_grid_rows || ![info exists scan_grid($i,$j)] } {
          continue
        }
        foreach index $scan_grid($i,$j) {
          lassign $scan_position($index) fx fy
          set d [expr { abs($fx - $x) + abs($fy - $y) }]
          if { $best < 0 || $d < $best_distance } {
            set best $index
            set best_distance $d
            set best_bin "$i,$j"
          }
        }
      }
    }
  }
  set slot [lsearch -exact $scan_grid($best_bin) $best]
  set scan_grid($best_bin) [lreplace $scan_grid($best_bin) $slot $slot]
  return $best
}

proc order_chains { members starts ends sizes } {
  global scan_grid scan_grid_x0 scan_grid_y0 scan_grid_step scan_grid_columns scan_grid_rows scan_position
  array unset scan_grid
  array unset scan_position
  set xs {}
  set ys {}
  set index 0
  foreach member $members {
    set scan_position($index) [lrange $member 1 2]
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
    incr index
  }
  set scan_grid_x0 [tcl::mathfunc::min {*}$xs]
  set scan_grid_y0 [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $scan_grid_x0 + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $scan_grid_y0 + 1 }]
  # About four flops a bin
  set scan_grid_step [expr { max(int(sqrt(double($width) * $height * 4 / [llength $members])), 1) }]
  set scan_grid_columns [expr { $width / $scan_grid_step + 1 }]
  set scan_grid_rows [expr { $height / $scan_grid_step + 1 }]
  for { set index 0 } { $index < [llength $members] } { incr index } {
    lassign $scan_position($index) x y
    lappend scan_grid([expr { ($x - $scan_grid_x0) / $scan_grid_step }],[expr { ($y - $scan_grid_y0) / $scan_grid_step }]) $index
  }

  set fronts [lrepeat [llength $sizes] {}]
  set backs [lrepeat [llength $sizes] {}]
  set growing 1
  while { $growing } {
    set growing 0
    for { set chain 0 } { $chain < [llength $sizes] } { incr chain } {
      foreach side {front back} {
        if { [lindex $sizes $chain] == 0 } {
          continue
        }
        if { $side eq "front" } {
          set index [take_nearest [lindex $starts $chain]]
          lset starts $chain $scan_position($index)
          lset fronts $chain [concat [lindex $fronts $chain] $index]
        } else {
          set index [take_nearest [lindex $ends $chain]]
          lset ends $chain $scan_position($index)
          lset backs $chain [concat [lindex $backs $chain] $index]
        }
        lset sizes $chain [expr { [lindex $sizes $chain] - 1 }]
        set growing 1
      }
    }
  }
  return [lmap front $fronts back $backs {
    lmap index [concat $front [lreverse $back]] { lindex $members $index }
  }]
}

# Chain ends: the top's core chains pass through the partitions first, as the
# RTL joins them, and take the top's flops from the last partition's scan_out
set begin_pins [dict create]
set end_pins [dict create]
foreach chain $chains {
  dict set begin_pins $chain [pin_center [$block findBTerm "scan_in\[$chain\]"]]
  if { [llength $partitions] > 0 } {
    set partition_pin [[lindex $partitions end] findITerm "scan_out\[$chain\]"]
    if { $partition_pin ne "NULL" } {
      dict set begin_pins $chain [pin_center $partition_pin]
    }
  }
  dict set end_pins $chain [pin_center [$block findBTerm "scan_out\[$chain\]"]]
}

set segments [dict create]
foreach clock [lsort -unique [lmap chain $chains { lindex $chain_clocks $chain }]] {
  set clock_chains {}
  foreach chain $chains {
    if { [lindex $chain_clocks $chain] eq $clock } {
      lappend clock_chains $chain
    }
  }
  set members {}
  if { [dict exists $flops $clock] } {
    set members [dict get $flops $clock]
  }
  set count [llength $members]
  if { $count < [llength $clock_chains] && [llength $partitions] == 0 } {
    error "scan stitch: $count flops on $clock for [llength $clock_chains] chains"
  }

  set sizes {}
  set chain_count [llength $clock_chains]
  for { set piece 0 } { $piece < $chain_count } { incr piece } {
    lappend sizes [expr { $count / $chain_count + ($piece < $count % $chain_count) }]
  }
  set starts [lmap chain $clock_chains { dict get $begin_pins $chain }]
  set ends [lmap chain $clock_chains { dict get $end_pins $chain }]
  set orders [lrepeat $chain_count {}]
  if { $count > 0 } {
    set orders [order_chains $members $starts $ends $sizes]
  }

  foreach chain $clock_chains chain_flops $orders {
    # A chain never ends on a synchronizer: the last other flop moves to the end
    if { [llength $chain_flops] > 0 && [lindex $chain_flops end 3] } {
      set last -1
      for { set i [expr { [llength $chain_flops] - 1 }] } { $i >= 0 } { incr i -1 } {
        if { ![lindex $chain_flops $i 3] } {
          set last $i
          break
        }
      }
      if { $last < 0 } {
        error "scan stitch: chain $chain holds only synchronizer flops"
      }
      set moved [lindex $chain_flops $last]
      set chain_flops [concat [lreplace $chain_flops $last $last] [list $moved]]
    }
    dict set segments $chain [lmap member $chain_flops { lindex $member 0 }]
  }
}

# CONNECTIONS
proc port_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A pin that the RTL already joins to its source, directly or through
# buffers, keeps its net
proc driven_from { iterm source } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 8 } { incr depth } {
    if { $net eq $source } {
      return 1
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set report [open $report_file w]
puts $report [format "%-6s %-8s %-10s %-60s %-60s %s" chain clock length first last through]
set wire_total 0
foreach chain $chains {
  set clock [lindex $chain_clocks $chain]
  set members [dict get $segments $chain]
  set driver [port_net [$block findBTerm "scan_in\[$chain\]"]]
  set through {}
  if { $clock eq [lindex $chain_clocks 0] } {
    foreach partition $partitions {
      set scan_in [$partition findITerm "scan_in\[$chain\]"]
      set scan_out [$partition findITerm "scan_out\[$chain\]"]
      if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
        error "scan stitch: [$partition getName] has no chain $chain"
      }
      if { ![driven_from $scan_in $driver] } {
        reconnect $scan_in $driver
      }
      set driver [output_net $scan_out]
      lappend through [$partition getName]
    }
  }

  set previous [dict get $begin_pins $chain]
  foreach flop $members {
    reconnect [$flop findITerm SCD] $driver
    set driver [output_net [$flop findITerm Q]]
    set here [pin_center $flop]
    set wire_total [expr { $wire_total + [distance $previous $here] }]
    set previous $here
  }

  # The output port leaves its tie cell for the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    $scan_out disconnect
    drop_if_unused $old
  }
  $scan_out connect $driver

  set first [expr { [llength $members] ? [string map {\\ {}} [[lindex $members 0] getName]] : "-" }]
  set last [expr { [llength $members] ? [string map {\\ {}} [[lindex $members end] getName]] : "-" }]
  puts $report [format "%-6s %-8s %-10s %-60s %-60s %s" $chain $clock [llength $members] $first $last \
    [expr { [llength $through] ? [join $through ,] : "-" }]]
  puts "scan stitch: chain $chain on $clock,[expr { [llength $through] ? " through [join $through {, }], then" : "" }] [llength $members] flops"
}
close $report

# CHECKS
# Every scan flop is in exactly one chain, and none takes its own Q
set stitched 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if { $scan_data eq "NULL" } {
    continue
  }
  if { [$scan_data getNet] eq [[$inst findITerm Q] getNet] } {
    error "scan stitch: [$inst getName] still takes its own Q"
  }
  incr stitched
}
set expected [tcl::mathop::+ {*}[lmap chain $chains { llength [dict get $segments $chain] }]]
if { $stitched != $expected } {
  error "scan stitch: $stitched scan flops, $expected in chains"
}
puts [format "scan stitch: %d flops in %d chains, %d synchronizer flops, %.0f um from the scan inputs through the flops, report in %s" \
  $stitched [llength $chains] $sync_count [expr { double($wire_total) / $dbu }] $report_file]
