# Detailed-placement hook: release the partial placement blockages over the bank-column gap
#
# GAP_MAX_DENSITY makes the floorplan's gap blockages partial (flow/snowbell/floorplan.tcl), which
# the global placer honours as a density limit. The detailed placer treats every placement
# blockage as a hard one and would move all the gap's cells out, so the partial ones go before it
# and the cells stay where the global placer put them.
if {[info exists ::env(GAP_MAX_DENSITY)]} {
  set released 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == $::env(GAP_MAX_DENSITY)} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  puts "gap_release: $released partial placement blockages released before detailed placement"
}
