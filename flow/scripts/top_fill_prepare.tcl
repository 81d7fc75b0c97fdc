# The free sites of the clock islands were blocked to repair, but fill must
# reach them, or the wells of the island cells lose their taps.
set block [ord::get_db_block]
set islands [lmap row [$block getRows] {expr {[string match clock_island_* [$row getName]] ? [$row getBBox] : [continue]}}]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach island $islands {
    if {[$box yMin] >= [$island yMin] && [$box yMax] <= [$island yMax] \
        && [$box xMin] >= [$island xMin] && [$box xMax] <= [$island xMax]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "clock islands opened to fill: $opened gaps"

# The routed tree is evened out before fill (flow/scripts/top_clock_balance.tcl),
# and the database is kept as it stands after that stage.
source $::env(PROJECT_DIR)/flow/scripts/top_clock.tcl
source $::env(PROJECT_DIR)/flow/scripts/top_clock_balance.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
distribution::spread_islands
set_propagated_clock [all_clocks]
balance::run [list [lane_insertion_delay $::env(LANE_VIEWS)/chest_lane_insertion_slow.txt] \
  [lane_insertion_delay $::env(LANE_VIEWS)/chest_lane_insertion_fast.txt]]
write_db $::env(RESULTS_DIR)/5_2_route_balanced.odb
source $::env(PROJECT_DIR)/flow/scripts/route_hold_repair.tcl
