# Once the tree stands, the islands keep its cells and nothing more: repair
# had filled them with buffers whose wires to the strip then crowded M7 over
# the south lanes. Rows without a clock cell go with their taps, and the
# free sites of the others are blocked.
proc clock_island_rows_close {} {
  set block [ord::get_db_block]
  set removed 0
  set blocked 0
  foreach row [$block getRows] {
    if {![string match clock_island_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    set cells {}
    set clock 0
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$y != [$box yMin] || $x < [$box xMin] || $x >= [$box xMax]} {
        continue
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {!$clock} {
      set others [lmap inst $cells {expr {[string match TAP_clock_island_* [$inst getName]] ? [continue] : $inst}}]
      if {![llength $others]} {
        foreach inst $cells {
          odb::dbInst_destroy $inst
        }
        odb::dbRow_destroy $row
        incr removed
        continue
      }
    }
    set free [$box xMin]
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells] {
      set cell_box [$inst getBBox]
      if {[$cell_box xMin] > $free} {
        odb::dbBlockage_create $block $free [$box yMin] [$cell_box xMin] [$box yMax]
        incr blocked
      }
      set free [expr {max($free, [$cell_box xMax])}]
    }
    if {$free < [$box xMax]} {
      odb::dbBlockage_create $block $free [$box yMin] [$box xMax] [$box yMax]
      incr blocked
    }
  }
  puts "clock islands closed: $removed rows removed, $blocked gaps blocked"
}

clock_island_rows_close

# register trees at the lanes' pins plus their insertion delay
set insertion [list [lane_insertion_delay $::env(LANE_VIEWS)/chest_lane_insertion_slow.txt] \
  [lane_insertion_delay $::env(LANE_VIEWS)/chest_lane_insertion_fast.txt]]
estimate_parasitics -placement
lassign [top_clock_mean [get_pins u_lane*/clk]] pins_slow pins_fast
set target [list [expr {$pins_slow + [lindex $insertion 0]}] [expr {$pins_fast + [lindex $insertion 1]}]]
puts [format "lane pins %.1f / %.1f ps, register target %.1f / %.1f ps" $pins_slow $pins_fast {*}$target]
foreach tree $distribution::trees {
  set chain [distribution::spine $tree $target]
  if {[llength $chain]} {
    set_dont_touch [lmap inst $chain {$inst getName}]
  }
}
detailed_placement
foreach inst $distribution::cells {
  $inst setPlacementStatus FIRM
}

source $::env(PROJECT_DIR)/flow/scripts/cts_repair.tcl
