# CLOCK TREE CELLS
# Every cell that drives a clock net is an approved clock buffer or a clock
# gate. CLOCK_BUFFERS names the approved buffers.
set clock_cells [concat $::env(CLOCK_BUFFERS) sg13g2_slgcp_1]
set wrong {}
set drivers 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] ne "OUTPUT" || [$master isBlock] } {
      continue
    }
    incr drivers
    if { [$master getName] ni $clock_cells } {
      lappend wrong "[[$iterm getInst] getName] ([$master getName])"
    }
  }
}
if { [llength $wrong] > 0 } {
  error "clock tree: [llength $wrong] cells off the clock list, such as [lrange $wrong 0 4]"
}
if { $drivers == 0 } {
  error "clock tree: no clock nets found"
}
puts "clock tree: $drivers cells drive clock nets, all of them approved clock cells"
