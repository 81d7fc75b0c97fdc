# The top's own logic stays in the strip along the south edge. The rows above
# the strip go, so that channels and margins take no cells at placement,
# buffers from repair included, because buffers strung along the row channel
# and the middle column channel took the tracks that the lanes' nets need.
# Wires to the north lanes cross the south lanes on M7 instead.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + int($::env(TOP_STRIP) * $units)}]

set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "fence: $removed rows above [expr {$strip_top / double($units)}] um removed"
