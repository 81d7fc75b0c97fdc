# The top's clock distribution (specification, Clock structure): a trunk
# from the clk port to the middle of the strip, a level to the strip below
# each of the two outer vertical channels, a node in each channel between
# the south and the north lane pins, and from there a branch to each of the
# four lane pins beside the channel and to register trees. The axil_clk
# registers get a copy of the path to the west register tree, buffer for
# buffer. Cells are placed here and fixed before the register trees are
# built.

namespace eval distribution {
  variable master BUFx12_ASAP7_75t_SL
  variable cells {}
  variable nets {}
  variable branches {}
  variable trees {}
  # the strip's node row below the lanes, and the axil_clk copy's offset
  variable node_drop_um 5.0
  variable copy_offset_um 4.32
}

proc distribution::microns {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# one buffer from a net to a new net, placed near x y
proc distribution::buffer {name input x y} {
  variable master
  variable cells
  variable nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  lappend cells $inst
  lappend nets $output
  return $output
}

proc distribution::move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc distribution::build {} {
  variable branches
  variable trees
  variable node_drop_um
  variable copy_offset_um
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($units)}]
  set strip_top [expr {([$core yMin] + int($::env(TOP_STRIP) * $units)) / double($units)}]
  set node_y [expr {$strip_top - $node_drop_um}]
  set copy_y [expr {$node_y - $copy_offset_um}]

  # lane clock pins by column, south then north
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x [list [expr {$y / double($units)}] $iterm]
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "clock distribution: [llength $column_x] lane columns, 4 expected"
  }
  set pins {}
  foreach x $column_x {
    set pair [lsort -real -index 0 [dict get $columns $x]]
    if {[llength $pair] != 2} {
      error "clock distribution: column at [expr {$x / double($units)}] um has [llength $pair] lanes"
    }
    lappend pins [list [expr {$x / double($units)}] {*}$pair]
  }
  set xs [lmap column $pins {lindex $column 0}]
  set centre [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
  set halves [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]]
  set south_y [lindex $pins 0 1 0]
  set north_y [lindex $pins 0 2 0]
  set south_leaf_y [expr {$strip_top - 1.0}]
  set north_leaf_y [expr {$north_y - 3.0}]
  set channel_y [expr {($south_leaf_y + $north_leaf_y) / 2.0 - $::env(CLOCK_NODE_SHIFT)}]

  # top registers: west of the channel nodes, between them, east of them
  set clock_net [[$block findBTerm clk] getNet]
  set axil_net [[$block findBTerm axil_clk] getNet]
  set sinks [dict create west {} centre {} east {} axil {}]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($units)}]
    set group [expr {$x < [lindex $halves 0] ? "west" : ($x < [lindex $halves 1] ? "centre" : "east")}]
    dict lappend sinks $group [list $iterm $x [expr {$y / double($units)}]]
  }
  foreach iterm [$axil_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks axil [list $iterm [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }

  # trunk, with the axil_clk copy some rows below
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_y [expr {[$port_box yMin] / double($units)}]
  set start [expr {$core_x + 2.0}]
  set net [buffer clkdist_root $clock_net $start $port_y]
  set copy [buffer clkdist_axil_root $axil_net $start [expr {$port_y + 1.0}]]
  set steps 4
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$start + ($centre - $start) * $step / $steps}]
    set net [buffer clkdist_trunk_$step $net $x $node_y]
    set copy [buffer clkdist_axil_trunk_$step $copy $x $copy_y]
  }

  # along the strip to the foot of each channel, then up to the channel node
  set west_x [lindex $halves 0]
  set east_x [lindex $halves 1]
  set feeds [dict create]
  foreach name {west east middle axil} x [list $west_x $east_x $west_x $west_x] \
      y [list $node_y $node_y [expr {$node_y - 2.0}] $copy_y] \
      offset {0.0 0.0 2.0 -3.0} input [list $net $net $net $copy] {
    set level [buffer clkdist_$name $input $centre $y]
    set foot [buffer clkdist_${name}_foot $level $x $y]
    dict set feeds $name [buffer clkdist_${name}_node $foot $x [expr {$channel_y + $offset}]]
  }

  # branches of one length from each channel node to the lane pins on both
  # sides and to the register trees' leaves beside the south pins
  set branch_nets {}
  foreach column {0 1 2 3} {
    set feed [dict get $feeds [expr {$column < 2 ? "west" : "east"}]]
    set node_x [expr {$column < 2 ? $west_x : $east_x}]
    lassign [lindex $pins $column] x south north
    lassign $south y south_pin
    lassign $north y north_pin
    set branch [buffer clkdist_south_$column $feed $node_x $channel_y]
    lappend branch_nets $branch
    move_sink $south_pin [buffer clkdist_south_leaf_$column $branch $x $south_leaf_y]
    set branch [buffer clkdist_north_$column $feed $node_x $channel_y]
    lappend branch_nets $branch
    move_sink $north_pin [buffer clkdist_north_leaf_$column $branch $x $north_leaf_y]
  }
  foreach group {west centre east axil} feed [list [dict get $feeds west] [dict get $feeds middle] \
      [dict get $feeds east] [dict get $feeds axil]] column {0 1 3 0} offset {3.0 3.0 -3.0 -3.0} {
    set x [lindex $xs $column]
    set node_x [expr {$column < 2 ? $west_x : $east_x}]
    set branch [buffer clkdist_branch_$group $feed $node_x $channel_y]
    lappend branch_nets $branch
    lappend trees [register_tree clkdist_leaf_$group $branch [expr {$x + $offset}] $south_leaf_y [dict get $sinks $group]]
  }
  set branches $branch_nets
  puts "clock distribution: [llength $distribution::cells] cells, [llength $branch_nets] branches,\
    [llength $trees] register trees, channel nodes at [format %.1f $channel_y] um"
  foreach tree $trees {
    puts "  [$tree getName]: [expr {[llength [$tree getITerms]] - 1}] sinks"
  }
}

# a register tree's leaf, which takes over its registers
proc distribution::register_tree {name branch x y sinks} {
  set net [buffer $name $branch $x $y]
  foreach sink $sinks {
    move_sink [lindex $sink 0] $net
  }
  return $net
}

# legal places, then fixed; the wires get the trunk's rule
proc distribution::fix {} {
  variable cells
  variable nets
  variable branches
  detailed_placement
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  create_ndr -name clock_trunk -spacing {M6:M7 *4}
  set tree_roots [lmap tree $distribution::trees {$tree getName}]
  foreach net $nets {
    if {[$net getName] ni $tree_roots} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  set_dont_touch [lmap inst $cells {$inst getName}]

  # branch lengths, driver to sink
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach net $branches {
    set ends [lmap iterm [$net getITerms] {lrange [$iterm getAvgXY] 1 2}]
    lassign [lindex $ends 0] x0 y0
    lassign [lindex $ends 1] x1 y1
    lappend lengths [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
  }
  puts [format "clock distribution: branches %.1f to %.1f um" [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths]]
}

# The lanes' internal insertion delay: the mean clock arrival at the lane's
# port registers, measured on the routed lane with its views' constraints
# (no driver at the clock port, which the top's tree replaces), one file a
# corner beside the views.
proc lane_insertion_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^insertion_ps ([0-9.]+)$} $text match value]} {
    error "no insertion_ps in $file"
  }
  return $value
}

# late arrival of the rising clock at a pin, at each corner
proc top_clock_arrivals {pin} {
  set result {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match value]} {
      error "clock delay: no rising clock arrival at [get_full_name $pin] at $scene"
    }
    lappend result $value
  }
  return $result
}

proc top_clock_mean {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [top_clock_arrivals $pin] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# clock pins of the registers below a net, every fourth one
proc distribution::register_pins {net} {
  set pins {}
  set index 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[register_pins [[$inst getFirstOutput] getNet]]
    } elseif {[incr index] % 4 == 0 || [llength [$net getITerms]] < 8} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The spine: buffers of the lane tree's type between a register tree's leaf
# and the tree below it, so that the tree's mean arrival lies the lanes'
# insertion delay after the mean lane pin at both corners. The buffer count
# sets the slow corner; the wire between the buffers lowers the ratio of the
# two corners and a slower threshold voltage raises it.
namespace eval distribution {
  variable spine_masters {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
  variable spine_spacings {2 10 20 30 45 60 80 100}
}

proc distribution::spine {leaf_net target} {
  variable spine_masters
  variable spine_spacings
  variable cells
  set leaf [$leaf_net getName]
  set driver [[$leaf_net getFirstOutput] getInst]
  set driver_pin [get_pins [$driver getName]/Y]
  set loads [lmap iterm [$leaf_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set registers [register_pins $leaf_net]

  estimate_parasitics -placement
  lassign [top_clock_mean $registers] tree_slow tree_fast
  set need [list [expr {[lindex $target 0] - $tree_slow}] [expr {[lindex $target 1] - $tree_fast}]]

  # one stage's delay at both corners, for each cell and spacing
  set stage [dict create]
  lassign [top_clock_arrivals $driver_pin] root_slow root_fast
  foreach master $spine_masters {
    foreach spacing $spine_spacings {
      set chain [spine_build $leaf_net $loads [lrepeat 4 $master] $spacing]
      estimate_parasitics -placement
      lassign [top_clock_arrivals [get_pins [[lindex $chain end] getName]/Y]] end_slow end_fast
      spine_remove $leaf_net $loads $chain
      dict set stage $master $spacing [list [expr {($end_slow - $root_slow) / 4.0}] [expr {($end_fast - $root_fast) / 4.0}]]
    }
  }

  # the mixes of the fast cell and one slower cell, and the spacings, that
  # come nearest at both corners by the stage delays, each tried whole
  set best {}
  foreach candidate [lrange [spine_choose $stage $need] 0 7] {
    lassign $candidate predicted fast_count slow_master slow_count spacing
    set masters [concat [lrepeat $slow_count $slow_master] [lrepeat $fast_count [lindex $spine_masters 0]]]
    set chain [spine_build $leaf_net $loads $masters $spacing]
    estimate_parasitics -placement
    lassign [top_clock_mean $registers] slow fast
    spine_remove $leaf_net $loads $chain
    set off [list [expr {$slow - [lindex $target 0]}] [expr {$fast - [lindex $target 1]}]]
    set error [expr {max(abs([lindex $off 0]), abs([lindex $off 1]))}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $masters $spacing $off]
    }
  }
  lassign $best error masters spacing off

  # a tree already nearer its target than any spine makes it keeps none
  set bare [expr {max(abs([lindex $need 0]), abs([lindex $need 1]))}]
  if {$bare <= $error} {
    puts [format "spine %s: tree %.1f / %.1f ps, %.1f / %.1f ps to add, no spine, %+.1f / %+.1f ps from target" \
      $leaf $tree_slow $tree_fast {*}$need [expr {-[lindex $need 0]}] [expr {-[lindex $need 1]}]]
    return {}
  }
  set chain [spine_build $leaf_net $loads $masters $spacing]
  puts [format "spine %s: tree %.1f / %.1f ps, %.1f / %.1f ps to add, %s %g um apart, %+.1f / %+.1f ps from target" \
    $leaf $tree_slow $tree_fast {*}$need $masters $spacing {*}$off]
  foreach inst $chain {
    lappend cells $inst
  }
  return $chain
}

proc distribution::spine_choose {stage need} {
  variable spine_masters
  set fast_master [lindex $spine_masters 0]
  lassign $need need_slow need_fast
  set candidates {}
  foreach spacing [dict keys [dict get $stage $fast_master]] {
    lassign [dict get $stage $fast_master $spacing] fast_slow fast_fast
    foreach slow_master [lrange $spine_masters 1 end] {
      lassign [dict get $stage $slow_master $spacing] slow_slow slow_fast
      for {set slow_count 0} {$slow_count <= 8} {incr slow_count} {
        for {set fast_count 0} {$fast_count <= 12} {incr fast_count} {
          if {$slow_count + $fast_count == 0 || ($slow_count == 0 && $slow_master ne [lindex $spine_masters 1])} {
            continue
          }
          set error [expr {max(abs($need_slow - $fast_count * $fast_slow - $slow_count * $slow_slow), \
            abs($need_fast - $fast_count * $fast_fast - $slow_count * $slow_fast))}]
          lappend candidates [list $error $fast_count $slow_master $slow_count $spacing]
        }
      }
    }
  }
  return [lsort -real -index 0 $candidates]
}

proc distribution::spine_build {leaf_net loads masters spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driver [[$leaf_net getFirstOutput] getInst]
  lassign [$driver getLocation] x0 y0
  set net $leaf_net
  set chain {}
  set index 0
  foreach master $masters {
    set name [$leaf_net getName]_spine_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set x [expr {$x0 + (($index % 2) ? 0 : int($spacing * $units))}]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    lappend chain $inst
    set net $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $chain
}

proc distribution::spine_remove {leaf_net loads chain} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# On the routed layout the cells of each channel node are spread one to a
# row of its clock island. Legalised side by side in one row, five branch
# buffers drew their current through 2 um of the row's M1 rail, and the drop
# there reached 2.15% of VSS against the top's 2.0%. Only these cells move,
# and only their nets are routed again.
proc distribution::spread_islands {} {
  set block [ord::get_db_block]
  set islands {}
  foreach row [$block getRows] {
    if {[string match clock_island_* [$row getName]]} {
      lappend islands [$row getBBox]
    }
  }
  global_route -start_incremental
  set moved {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkdist_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $islands {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} {
        dict lappend rows [$box xMin] [list $inst $x]
      }
    }
  }
  dict for {island cells} $rows {
    if {[llength $cells] < 2} {
      continue
    }
    set boxes [lsort -integer -index 1 [lmap box $islands {expr {[$box xMin] == $island ? [list $box [$box yMin]] : [continue]}}]]
    set index 0
    foreach cell [lsort -index 1 -integer $cells] {
      lassign $cell inst x
      set box [lindex $boxes [expr {$index % [llength $boxes]} ] 0]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$box yMin]
      lappend moved $inst
      incr index
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED} && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
  puts "clock islands: [llength $moved] distribution cells spread over the island rows"
}
