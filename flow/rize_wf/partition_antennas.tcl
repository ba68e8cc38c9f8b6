# PARTITION EDGE ANTENNAS
# The partition's abstract has no antenna areas, so the router's antenna check
# cannot see the gates inside it that the top's wires reach, nor the drivers
# inside it that protect the top's gates. An antenna diode is placed beside
# every partition input pin and beside every gate that a partition output
# drives.
set block [ord::get_db_block]
if { [[ord::get_db] findMaster sg13g2_antennanp] eq "NULL" } {
  error "partition antennas: no sg13g2_antennanp in the libraries"
}

# Hooks run inside a procedure, so the count is kept in the global namespace
set ::partition_antenna_count 0
proc add_diode { net x y } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set name "partition_antenna_$::partition_antenna_count"
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  incr ::partition_antenna_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set gate_count 0
set pin_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getIoType] eq "INPUT" } {
      set box [$iterm getBBox]
      add_diode $net [$box xCenter] [$box yCenter]
      incr pin_count
    } elseif { [$iterm getIoType] eq "OUTPUT" } {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { [$load getIoType] ne "INPUT" || [[$cell getMaster] isBlock] } {
          continue
        }
        set box [$cell getBBox]
        add_diode $net [$box xCenter] [$box yCenter]
        incr gate_count
      }
    }
  }
}
if { $pin_count == 0 } {
  error "partition antennas: no partition input pins found"
}

global_connect
detailed_placement
check_placement -verbose
puts "partition antennas: $::partition_antenna_count diodes, $pin_count at partition inputs and $gate_count at gates that partitions drive"
