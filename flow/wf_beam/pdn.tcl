# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the partition's supply pins, and the top's stripes in
# the bands meet them end to end, so they run to the north and south edges.
# The pitch of 72.00 um is set with the outline: the width of 1,620.00 um
# plus the 36.00 um channel is 23 pitches, so all four copies sit on one
# pitch. VSS and VDD alternate every 36.00 um from x = 18.00 um, an offset of
# 13.20 um from the core origin (4.8, 7.56). The last stripe is then 18.00 um
# from the east edge too, and the top's stripe between two copies runs down
# the middle of the channel (18.00 + 36.00 + 18.00 = 72.00 um).
# Metal5 stripes in the logic column would run beside the Metal1 rails and
# never cross them, and the grid builder then stops on channels it cannot
# repair. Metal5 is therefore striped over the SRAMs only, and the rails reach
# TopMetal1 through via stacks.
# A level whose outline has another pitch sets SUPPLY_PITCH and SUPPLY_OFFSET,
# in um, by the same rule: the first stripe a quarter pitch from the west edge.
set supply_pitch 72.00
set supply_offset 13.20
if { [info exists ::env(SUPPLY_PITCH)] } {
  set supply_pitch $::env(SUPPLY_PITCH)
  set supply_offset $::env(SUPPLY_OFFSET)
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch $supply_pitch -offset $supply_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over the
# full macro. Metal5 stripes cross them every 40.32 um and meet the core's
# TopMetal1 stripes above. Metal5 is the only signal layer over the SRAMs, so
# the stripes are kept sparse.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.32 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
