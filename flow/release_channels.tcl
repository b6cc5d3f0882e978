# CHANNEL DENSITY CAPS
# The caps steer global placement only. The legalizer counts the fixed taps under a
# partial blockage as faults, so the caps are removed before it runs.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
utl::info FLW 950 "channels: $released density caps released before detailed placement"
