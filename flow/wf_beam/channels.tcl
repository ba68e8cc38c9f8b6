# The partial blockages over the pin channels guide global placement only. The
# detailed placer reads them as full blockages and would push the registers at
# the SRAM pins hundreds of microns away, so they are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# CELL PADDING
# Only where the level's configuration asks for it
if { [info exists ::env(PLACE_PAD_MASTERS)] } {
  set_placement_padding -masters $::env(PLACE_PAD_MASTERS) -right $::env(PLACE_PAD_SITES)
}
