# The top's own logic is fenced into the strip along the south edge. Buffers
# that repair adds later join no group, so they can still go into the channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + int($::env(TOP_STRIP) * $units)}]

set region [odb::dbRegion_create $block top_strip]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set group [odb::dbGroup_create $region top_strip]
set fenced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr fenced
  }
}
puts "fence: $fenced cells in the strip below [expr {$strip_top / double($units)}] um"
