# The hold-buffer bands have served global placement. They go before legalisation, which refuses the fixed
# endcaps and taps that stand in them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
