# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so that the
# tree balances the registers alone. The hook after the tree joins each SRAM to
# an earlier point of it.
set ::sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if { [$clock_pin getNet] eq "NULL" } {
    error "SRAM clock: [$inst getName] has no clock"
  }
  lappend ::sram_names [$inst getName]
  $clock_pin disconnect
}
if { [llength $::sram_names] != 4 } {
  error "SRAM clock: expected four SRAMs, found [llength $::sram_names]"
}
puts "SRAM clock: [llength $::sram_names] SRAM clock pins held off the tree"
