# The legalizer treats a partial blockage as a full one and would empty the ECO corridor, so once global placement
# has spread the cells at half density there, the corridor blockage becomes soft.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}
