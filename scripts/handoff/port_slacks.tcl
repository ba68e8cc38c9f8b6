# PORT SLACKS
# The worst setup and hold slack through each port of the level, one line a
# port, sorted by name. The clock ports are left out: their slack is that of
# the whole tree. Written with the constraints as the session read them, it is
# what the read-back of stand-alone constraints must find again.
proc write_port_slacks { path } {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set out [open $path.new w]
  puts $out "port\tsetup_ns\thold_ns"
  set count 0
  foreach port [lsort -command { apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }} } \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if { $name in $clocks } {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend values [expr { [string is double -strict $value] ? [format %.6f $value] : $value }]
    }
    puts $out "$name\t[join $values \t]"
    incr count
  }
  close $out
  file rename -force $path.new $path
  return $count
}
