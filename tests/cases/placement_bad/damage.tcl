read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set first [lindex $macros 0]
set second [lindex $macros 1]
set status [$first getPlacementStatus]

switch $::env(CASE_FAULT) {
  macro_outside {
    set die [$block getDieArea]
    $first setPlacementStatus PLACED
    $first setLocation [expr {[$die xMax] - 1000}] [[$first getBBox] yMin]
    $first setPlacementStatus $status
  }
  macro_overlap {
    $first setPlacementStatus PLACED
    $first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]
    $first setPlacementStatus $status
  }
  macro_unfixed {
    $first setPlacementStatus PLACED
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
}

write_db $::env(CASE_OUT)
