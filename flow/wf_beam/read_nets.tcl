# READ DATA NETS
# Placement repair would buffer A_DOUT toward registers that are moved to the
# SRAM pins right after global placement, so these nets are held until then.
set held 0
foreach sram [[ord::get_db_block] getInsts] {
  if { [[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  foreach iterm [$sram getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 1
      incr held
    }
  }
}
puts "read data nets: $held held through global placement"
