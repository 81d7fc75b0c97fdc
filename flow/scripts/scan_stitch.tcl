set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_block $block
set ::scan_nets 0
set chains $::env(SCAN_CHAINS)
set clock_order [expr {[info exists ::env(SCAN_CLOCK_ORDER)] ? $::env(SCAN_CLOCK_ORDER) : "clk"}]
set band [expr {2.7 * [$block getDbUnitsPerMicron]}]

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

# A chain climbs the western half of its stripe in bands of ten rows and comes
# back down the eastern half, so both of its ends stay near the south edge.
proc serpentine {flops band} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend keyed [list 0 $row $along $flop]
    } else {
      lappend keyed [list 1 [expr {-$row}] [expr {-$along}] $flop]
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "scan_link_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# a tie cell that drove a scan pin before stitching goes
proc drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {[info exists tie] && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_tie $old
  }
  $iterm connect $net
}

proc join_output_port {bterm net} {
  set old [$bterm getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    # keep the port buffer and feed it from the chain
    join_input [[$driver getInst] findITerm A] $net
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_tie $old
  }
  $bterm connect $net
}

# scan flops with their place, clock port and edge
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set rank [lsearch -exact $clock_order $clock]
  if {$rank < 0} {
    error "scan flip-flop [$inst getName] is clocked from '$clock', not from $clock_order"
  }
  lappend flops [list $inst $x $y $rank [string match SDFL* $master]]
}
set flops [lsort -integer -index 1 $flops]

# at the top, chain k runs through its own segment and then lane k's chains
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

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # clocks in order, rising edges before falling ones
  set links {}
  set ranks {}
  set last_rank ""
  foreach rank [lsort -integer -unique [lmap flop $stripe {lindex $flop 3}]] {
    foreach falling {0 1} {
      set part {}
      foreach flop $stripe {
        if {[lindex $flop 3] == $rank && [lindex $flop 4] == $falling} {
          lappend part $flop
        }
      }
      foreach flop [serpentine $part $band] {
        set inst [lindex $flop 0]
        if {$last_rank ne "" && $rank != $last_rank} {
          # lockup latch, open while the launching clock is low
          set previous [lindex $links end 2]
          set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          $latch setLocation {*}[$previous getLocation]
          $latch setPlacementStatus PLACED
          lappend links [list [$latch findITerm D] [$latch findITerm Q] $latch]
          lappend ranks latch
        }
        set last_rank $rank
        lappend links [list [$inst findITerm SI] [$inst findITerm QN] $inst]
        lappend ranks "$rank $falling"
      }
    }
  }
  # The lane's chains go into the middle of the last clock's rising-edge run,
  # where the serpentine turns at the north edge of the strip. Both ends of
  # the chain then stay on top flip-flops near the ports, since a lane's
  # scan output reached a west port only with more than the port budget.
  if {[llength $lanes]} {
    set lane [lindex $lanes $chain]
    set run [lsearch -all -exact $ranks "$last_rank 0"]
    set at [expr {[llength $run] ? [lindex $run [expr {[llength $run] / 2}]] + 1 : [llength $links]}]
    for {set part 3} {$part >= 0} {incr part -1} {
      set links [linsert $links $at [list [$lane findITerm "scan_in\[$part\]"] [$lane findITerm "scan_out\[$part\]"] $lane]]
    }
  }
  if {![llength $links]} {
    error "scan chain $chain is empty"
  }

  # stitch
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  foreach link $links {
    lassign $link input output
    join_input $input $net
    set net [output_net $output]
  }
  join_output_port [$block findBTerm "scan_out\[$chain\]"] $net
  puts $report "chain $chain: [llength $links] links, from scan_in\[$chain\] to scan_out\[$chain\]"
  puts "scan: chain $chain has [llength $links] links"
}
close $report

# the lockup latches came after the grid's connections
global_connect
