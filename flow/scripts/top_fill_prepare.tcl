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
