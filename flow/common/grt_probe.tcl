# GLOBAL ROUTE PROBE
# A throwaway global route of the clock-tree database with one thing taken
# away, to weigh what the overflow owes to it. Nothing is written back.
#   PROBE=none            as the flow has it
#   PROBE=no_ndr          the clock trunk's wide and spaced rule dropped
#   PROBE=no_band_vias    the supply via stacks above BAND_Y (um) removed
#   PROBE=no_band_metal5  the Metal5 supply stripes above BAND_Y removed
# The last two leave the supply open and serve only to weigh the blockage.
#
# Inputs (environment): ODB FASTROUTE_TCL PROBE BAND_Y MIN_ROUTING_LAYER
# MAX_ROUTING_LAYER

foreach name {ODB FASTROUTE_TCL PROBE BAND_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "probe: $name is not set"
    exit 1
  }
}
if { $::env(PROBE) ni {none no_ndr no_band_vias no_band_metal5} } {
  puts "probe: unknown PROBE $::env(PROBE)"
  exit 1
}
read_db $::env(ODB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set floor [expr { round($::env(BAND_Y) * [$block getDefUnits]) }]

set removed 0
if { $::env(PROBE) eq "no_ndr" } {
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr removed
    }
  }
} elseif { $::env(PROBE) ne "none" } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box yMin] < $floor } {
          continue
        }
        if { $::env(PROBE) eq "no_band_vias" && [$box isVia] } {
          odb::dbSBox_destroy $box
          incr removed
        } elseif { $::env(PROBE) eq "no_band_metal5" && ![$box isVia]
                   && [[$box getTechLayer] getName] eq "Metal5" } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "probe: $::env(PROBE), $removed objects taken away"
global_route -congestion_iterations 30 -allow_congestion -verbose
