# ARGUMENTS
# The chain report of a level and, where its chains pass through partitions,
# the partition's. The lengths go out as plusargs of the shift bench.
if { [llength $argv] < 1 || [llength $argv] > 2 } {
  puts stderr "usage: chain_lengths.tcl CHAIN_REPORT \[PARTITION_CHAIN_REPORT\]"
  exit 1
}

# REPORTS
proc read_report { file_name } {
  set chains [dict create]
  set stream [open $file_name]
  set header [gets $stream]
  if { [lrange $header 0 2] ne {chain clock length} } {
    error "$file_name: not a chain report"
  }
  while { [gets $stream line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 6 || ![string is integer -strict [lindex $line 0]] \
      || ![string is integer -strict [lindex $line 2]] } {
      error "$file_name: cannot read the line '$line'"
    }
    lassign $line chain clock length first last through
    dict set chains $chain [list $length [expr { $through eq "-" ? {} : [split $through ,] }]]
  }
  close $stream
  if { [dict size $chains] == 0 } {
    error "$file_name: no chains"
  }
  return $chains
}

set chains [read_report [lindex $argv 0]]
set partition_chains [expr { [llength $argv] == 2 ? [read_report [lindex $argv 1]] : {} }]

# LENGTH OF EACH CHAIN
set plusargs {}
for { set chain 0 } { $chain < [dict size $chains] } { incr chain } {
  if { ![dict exists $chains $chain] } {
    error "[lindex $argv 0]: chain $chain is missing"
  }
  lassign [dict get $chains $chain] length through
  foreach partition $through {
    if { ![dict exists $partition_chains $chain] } {
      error "chain $chain passes through $partition, but no partition report gives its chain $chain"
    }
    incr length [lindex [dict get $partition_chains $chain] 0]
  }
  lappend plusargs "+length$chain=$length"
}
puts [join $plusargs " "]
