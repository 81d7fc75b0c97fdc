set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set clock_order [expr {[info exists ::env(SCAN_CLOCK_ORDER)] ? $::env(SCAN_CLOCK_ORDER) : "clk"}]
set row_band [expr {2.7 * [$block getDbUnitsPerMicron]}]

# the port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
  if {[info exists ::scan_clock_port($net)]} {
    return $::scan_clock_port($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_port [$input getNet]]
        break
      }
    }
  }
  set ::scan_clock_port($net) $source
  return $source
}

proc repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

# The scan inputs that a net reaches through buffers and inverters, as
# {kind object}. Placement repair can leave a buffer on a QN to SI link, and
# the port buffers stand at both ends of a chain.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend sinks [list lane $iterm]
      }
    } elseif {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend sinks [list flop $iterm]
      }
    } elseif {[string match DLL* $master]} {
      if {$pin eq "D"} {
        lappend sinks [list latch $iterm]
      }
    } elseif {[repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    }
  }
  return $sinks
}

# links of a stitched chain as {kind inst input output}, scan_in to scan_out
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan chain $chain: scan_in\[$chain\] is not connected"
  }
  set links {}
  set seen [dict create]
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "scan chain $chain: net [$net getName] after [llength $links] links reaches [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] kind input
    if {$kind eq "port"} {
      if {[$input getName] ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends on [$input getName]"
      }
      return $links
    }
    set inst [$input getInst]
    switch $kind {
      flop {
        set output [$inst findITerm QN]
      }
      latch {
        set output [$inst findITerm Q]
      }
      lane {
        set output [$inst findITerm [string map {scan_in scan_out} [[$input getMTerm] getName]]]
      }
    }
    set key "[$inst getName] [[$input getMTerm] getName]"
    if {[dict exists $seen $key]} {
      error "scan chain $chain meets $key twice"
    }
    dict set seen $key 1
    lappend links [list $kind $inst $input $output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "scan chain $chain: [$inst getName] drives no net"
    }
  }
}

# links between two registers of this level on different leaf nets
proc leaf_crossings {links} {
  set crossings 0
  set previous ""
  foreach link $links {
    lassign $link kind inst
    if {$kind eq "lane"} {
      set previous ""
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

# Items {id x y} climb the western half in bands and come back down the
# eastern half, as the stitch after placement orders its flip-flops. The two
# halves are returned apart, since the lanes go in at the turn.
proc serpentine {items band} {
  if {![llength $items]} {
    return {{} {}}
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    lassign $item id x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $along $item]
    } else {
      lappend east [list [expr {-$row}] [expr {-$along}] $item]
    }
  }
  set halves {}
  foreach half [list $west $east] {
    set half [lsort -integer -index 1 $half]
    set half [lsort -integer -index 0 $half]
    lappend halves [lmap entry $half {lindex $entry 2}]
  }
  return $halves
}

# A short path through the flip-flops of one leaf group, from the point where
# the chain comes in towards the next group: nearest neighbours first, then
# reversed stretches wherever that shortens it.
proc order_group {flops from to} {
  set points [list $from]
  foreach flop $flops {
    lappend points [lrange $flop 1 2]
  }
  set count [llength $flops]

  set path {0}
  set left {}
  for {set point 1} {$point <= $count} {incr point} {
    lappend left $point
  }
  set here $from
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $left {
      set distance [manhattan $here [lindex $points $point]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $left $best]
    lappend path $next
    set left [lreplace $left $best $best]
    set here [lindex $points $next]
  }
  lappend points $to
  lappend path [expr {$count + 1}]

  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $points [lindex $path [expr {$i - 1}]]]
        set b [lindex $points [lindex $path $i]]
        set c [lindex $points [lindex $path $j]]
        set d [lindex $points [lindex $path [expr {$j + 1}]]]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return [lmap point [lrange $path 1 end-1] {lindex $flops [expr {$point - 1}]}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# the nets left behind are cleaned up once every chain is stitched
proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::scan_left [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# A net that drives nothing goes with the buffer, inverter or tie cell that
# drives it, and so on up a run that served only the removed link.
proc prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[repeater $driver]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_removed
    if {$input ne "NULL"} {
      prune $input
    }
  } elseif {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# ports
set ins 0
set outs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr ins
  } elseif {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
    incr outs
  }
}
if {$ins != $chains || $outs != $chains} {
  error "SCAN_CHAINS is $chains, but the block has $ins scan_in and $outs scan_out ports"
}

# lanes, one for each chain at the top
set lanes {}
if {[info exists ::env(SCAN_LANE_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_LANE_MASTER)} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]
  if {[llength $lanes] != $chains} {
    error "[llength $lanes] lanes for $chains chains"
  }
}

# chains as stitched
set ::scan_nets 0
set crossings {}
set on_chain [dict create]
set latches {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set links [trace_chain $chain]
  set lane_parts {}
  foreach link $links {
    lassign $link kind inst input
    switch $kind {
      flop {
        dict set on_chain [$inst getName] $chain
      }
      latch {
        lappend latches $inst
      }
      lane {
        lappend lane_parts "[$inst getName] [[$input getMTerm] getName]"
      }
    }
  }
  if {[llength $lanes]} {
    set lane [[lindex $lanes $chain] getName]
    set expected [lmap part {0 1 2 3} {string cat $lane " scan_in\[$part\]"}]
    if {$lane_parts ne $expected} {
      error "scan chain $chain runs through '$lane_parts', not through $lane's four chains in order"
    }
  }
  lappend crossings [leaf_crossings $links]
}

# scan flip-flops with their place, clock, edge and leaf net
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    error "scan flip-flop [$inst getName] is on no chain"
  }
  lassign [$inst getLocation] x y
  set leaf [[$inst findITerm CLK] getNet]
  set clock [clock_port $leaf]
  set rank [lsearch -exact $clock_order $clock]
  if {$rank < 0} {
    error "scan flip-flop [$inst getName] is clocked from '$clock', not from $clock_order"
  }
  lappend flops [list $inst $x $y $rank [string match SDFL* $master] $leaf]
}

# leaf groups, west to east by centroid
set groups [dict create]
foreach flop $flops {
  lassign $flop inst x y rank falling leaf
  dict lappend groups [list $rank $falling [$leaf getName]] $flop
}
set keyed {}
dict for {key members} $groups {
  set sum_x 0.0
  foreach flop $members {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
  }
  lappend keyed [list [expr {$sum_x / [llength $members]}] $key [lsort -integer -index 1 $members]]
}
set keyed [lsort -real -index 0 $keyed]

# Balanced chains take the groups in that order, so a chain boundary splits
# one group at most.
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
set pieces [lrepeat $chains {}]
set chain 0
set room [lindex $lengths 0]
foreach item $keyed {
  lassign $item centroid key members
  while {[llength $members]} {
    if {!$room} {
      incr chain
      set room [lindex $lengths $chain]
    }
    set taken [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    set room [expr {$room - [llength $taken]}]
    lset pieces $chain [concat [lindex $pieces $chain] [list [list $key $taken]]]
  }
}

# new chains
set ::scan_left {}
set ::scan_removed 0
set used_latches {}
set new_lengths {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  # each clock and edge in order, its groups in a serpentine over their centroids
  set parts [dict create]
  foreach piece [lindex $pieces $chain] {
    lassign $piece key members
    lassign $key rank falling
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $members]
    dict lappend parts [list $rank $falling] [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set sequence {}
  set last_rank [lindex [lsort -integer [lmap key [dict keys $parts] {lindex $key 0}]] end]
  set turn -1
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $parts]]] {
    set items {}
    set xs {}
    set ys {}
    foreach group [dict get $parts $key] {
      lassign $group members x y
      lappend items [list [list $members $x $y] $x $y]
      lappend xs $x
      lappend ys $y
    }
    # bands about as tall as the groups are apart
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max($row_band, int(sqrt($area / [llength $items])))}]
    lassign [serpentine $items $band] west east
    if {$key eq [list $last_rank 0]} {
      set turn [expr {[llength $sequence] + [llength $west]}]
    }
    foreach item [concat $west $east] {
      lappend sequence [list $key {*}[lindex $item 0]]
    }
  }

  # flip-flops, with a lockup latch where the clock changes
  set links {}
  set from [port_point "scan_in\[$chain\]"]
  set previous_rank ""
  set index 0
  foreach entry $sequence {
    lassign $entry key members
    lassign $key rank
    if {$index == $turn && [llength $lanes]} {
      set lane_at [llength $links]
    }
    if {$index + 1 < [llength $sequence]} {
      set to [lrange [lindex $sequence [expr {$index + 1}]] 2 3]
    } else {
      set to [port_point "scan_out\[$chain\]"]
    }
    if {$previous_rank ne "" && $rank != $previous_rank} {
      # lockup latch, open while the launching clock is low
      set latch [$block findInst "scan_lockup_$chain"]
      if {$latch eq "NULL"} {
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
      }
      set launching [lindex $links end 1]
      set clock_pin [$latch findITerm CLK]
      set leaf [[$launching findITerm CLK] getNet]
      if {[$clock_pin getNet] ne $leaf} {
        if {[$clock_pin getNet] ne "NULL"} {
          lappend ::scan_left [[$clock_pin getNet] getName]
          $clock_pin disconnect
        }
        $clock_pin connect $leaf
        $latch setLocation {*}[$launching getLocation]
        $latch setPlacementStatus PLACED
      }
      lappend links [list latch $latch [$latch findITerm D] [$latch findITerm Q]]
      lappend used_latches [$latch getName]
    }
    set previous_rank $rank
    foreach flop [order_group $members $from $to] {
      set inst [lindex $flop 0]
      lappend links [list flop $inst [$inst findITerm SI] [$inst findITerm QN]]
    }
    set from [[lindex $links end 1] getLocation]
    incr index
  }
  if {[llength $lanes]} {
    if {![info exists lane_at]} {
      set lane_at [llength $links]
    }
    set lane [lindex $lanes $chain]
    set links [linsert $links $lane_at [list lane $lane [$lane findITerm "scan_in\[0\]"] [$lane findITerm "scan_out\[3\]"]]]
    unset lane_at
  }

  # stitch, from the port buffer at scan_in to the one at scan_out
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [repeater [[lindex $loads 0] getInst]]} {
    set net [output_net [[[lindex $loads 0] getInst] findITerm Y]]
  }
  foreach link $links {
    lassign $link kind inst input output
    join_input $input $net
    set net [output_net $output]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set driver NULL
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [repeater $driver] && [llength [$old getITerms]] == 1} {
    join_input [$driver findITerm A] $net
  } elseif {$old ne $net} {
    lappend ::scan_left [$old getName]
    $port disconnect
    $port connect $net
  }
  lappend new_lengths [expr {[llength $links] + ([llength $lanes] ? 3 : 0)}]
}

# latches that no chain needs any more
foreach latch $latches {
  if {[lsearch -exact $used_latches [$latch getName]] < 0} {
    foreach iterm [$latch getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend ::scan_left [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $latch
  }
}
foreach name [lsort -unique $::scan_left] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    prune $net
  }
}

# the new chains, traced again
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set links [trace_chain $chain]
  set flop_count [llength [lmap link $links {expr {[lindex $link 0] eq "flop" ? 1 : [continue]}}]]
  incr stitched $flop_count
  if {[llength $links] != [lindex $new_lengths $chain] || $flop_count != [lindex $lengths $chain]} {
    error "scan chain $chain: [llength $links] links and $flop_count flip-flops traced after stitching"
  }
  set before [lindex $crossings $chain]
  set after [leaf_crossings $links]
  puts $report "chain $chain: [llength $links] links, from scan_in\[$chain\] to scan_out\[$chain\],\
    leaf crossings $before before and $after after reordering"
  puts "scan: chain $chain has [llength $links] links, leaf crossings $before before and $after after reordering"
}
if {$stitched != $total} {
  error "$stitched of $total scan flip-flops on the chains after stitching"
}
puts $report "buffers and inverters removed with old links: $::scan_removed"
puts "scan: $::scan_removed buffers and inverters removed with old links"
close $report

global_connect
