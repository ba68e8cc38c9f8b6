# SCAN FLOP SWAP
# Every sg13g2_dfrbp and sg13g2_dfrbpq flop becomes its sdfrbp twin before
# placement, so that placed timing sees the scan mux. SCE is tied to scan_en.
# SCD takes the flop's own Q until the chains are stitched by location after
# global placement. The swap must run before the power grid is built.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if { $scan_port eq "NULL" || [$scan_port getNet] eq "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> flop] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if { $twin eq "NULL" } {
    error "scan swap: $master_name has no scan twin sg13g2_s$flop"
  }

  # Supply pins are known by the cell's own pin type, whatever net they are on
  # by now. The grid's global connection joins the twin's supply pins later.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] $net
  }
  foreach {pin net} $connections {
    if { [$twin findMTerm $pin] eq "NULL" } {
      error "scan swap: sg13g2_s$flop has no pin $pin for [$net getName] of $name"
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  set q [$scan_flop findITerm Q]
  if { [$q getNet] eq "NULL" } {
    $q connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# No plain flop may be left behind
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]] } {
    error "scan swap: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}
puts "scan swap: $swapped flops now scan flops, SCE on [$scan_enable getName]"
