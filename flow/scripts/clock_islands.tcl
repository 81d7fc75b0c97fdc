# The north lanes' clock pins face the row channel, which has no rows, so a
# few rows under each of these pins hold the leaf buffer that drives it. The
# clock distribution also branches in the vertical channels between lane
# columns, about halfway between the south and the north pins (specification,
# Clock structure); a few rows there hold those buffers. The rows stand
# while the power grid is built, so that they get rails, and again from the
# clock tree on, with taps. Between the two the placer and repair never see
# them.
proc clock_island_rows {with_taps} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip_top [expr {[$core yMin] + int($::env(TOP_STRIP) * $units)}]
  set island_width [expr {int(12.0 * $units)}]
  set island_rows 12

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set orientation {}
  foreach row [$block getRows] {
    dict set orientation [expr {(([[$row getBBox] yMin] - $row_y0) / $row_height) % 2}] [$row getOrient]
  }
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

  set islands 0
  foreach inst [$block getInsts] {
    set lane_bottom [[$inst getBBox] yMin]
    if {![[$inst getMaster] isBlock] || $lane_bottom <= $strip_top} {
      continue
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set first [expr {($lane_bottom - $row_y0) / $row_height - $island_rows - 2}]
    set sites [expr {$island_width / $site_width}]
    set x0 [expr {[$core xMin] + (($pin_x - $island_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    for {set row 0} {$row < $island_rows} {incr row} {
      set index [expr {$first + $row}]
      set y [expr {$row_y0 + $index * $row_height}]
      set orient [dict get $orientation [expr {$index % 2}]]
      odb::dbRow_create $block clock_island_${islands}_$row $site $x0 $y $orient HORIZONTAL $sites $site_width
      if {$with_taps} {
        set cell [odb::dbInst_create $block $tap TAP_clock_island_${islands}_$row]
        $cell setOrient $orient
        $cell setLocation $x0 $y
        $cell setPlacementStatus FIRM
      }
    }
    puts "clock island $islands under [$inst getName]/clk at [expr {$x0 / double($units)}] \
      [expr {($row_y0 + $first * $row_height) / double($units)}] um"
    incr islands
  }

  # channel islands: between two lane columns whose pins meet halfway there,
  # at the height of the distribution's channel nodes
  set pins {}
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
      lappend pins [list $pin_x $pin_y]
      if {[[$inst getBBox] yMin] <= $strip_top + 4 * $units} {
        lappend south $inst
      }
    }
  }
  set ys [lsort -unique -integer [lmap pin $pins {lindex $pin 1}]]
  set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - int($::env(CLOCK_NODE_SHIFT) * $units)}]
  set xs [lsort -unique -integer [lmap pin $pins {lindex $pin 0}]]
  set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
  foreach pair {{0 1} {2 3}} {
    lassign $pair left right
    set node_x [expr {([lindex $xs $left] + [lindex $xs $right]) / 2}]
    set channel_x0 [expr {[[[lindex $south $left] getBBox] xMax] + $site_width}]
    set channel_x1 [expr {[[[lindex $south $right] getBBox] xMin] - $site_width}]
    if {$node_x <= $channel_x0 || $node_x >= $channel_x1} {
      error "clock islands: node at [expr {$node_x / double($units)}] um lies outside its channel"
    }
    set x0 [expr {[$core xMin] + (($channel_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($channel_x1 - $x0) / $site_width}]
    set first [expr {($middle_y - $row_y0) / $row_height - $island_rows / 2}]
    for {set row 0} {$row < $island_rows} {incr row} {
      set index [expr {$first + $row}]
      set y [expr {$row_y0 + $index * $row_height}]
      set orient [dict get $orientation [expr {$index % 2}]]
      odb::dbRow_create $block clock_island_${islands}_$row $site $x0 $y $orient HORIZONTAL $sites $site_width
      if {$with_taps} {
        set cell [odb::dbInst_create $block $tap TAP_clock_island_${islands}_$row]
        $cell setOrient $orient
        $cell setLocation $x0 $y
        $cell setPlacementStatus FIRM
      }
    }
    puts "clock island $islands in the channel at [expr {$x0 / double($units)}] \
      [expr {($row_y0 + $first * $row_height) / double($units)}] um"
    incr islands
  }
}

proc clock_island_rows_remove {} {
  set block [ord::get_db_block]
  set removed 0
  foreach row [$block getRows] {
    if {[string match clock_island_* [$row getName]]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "clock island rows removed: $removed"
}
