set block [ord::get_db_block]

# the nets of the tree below a net that drive flip-flops
proc tree_leaves {net} {
  set leaves {}
  set register_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[string match *DF* [$master getName]]} {
      set register_sink 1
    }
  }
  if {$register_sink} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# memory clock pins
# Each pin gets a buffer of its own beside it, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked with the registers there. A
# memory clock pin loads 25 fF, and two of them hung straight on a leaf net
# made it about 90 ps late.
set units [$block getDbUnitsPerMicron]
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set moved_gates [dict create]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst pin net_name
  set root [$block findNet $net_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set feed $root
  set best_distance inf
  foreach leaf [lsort -unique [tree_leaves $root]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set feed [[$driver findITerm A] getNet]
      set best_distance $distance
    }
  }
  # A memory behind its own clock gate has a buffer fed from the gate, and
  # the gate moves up two levels, beside the buffer that feeds the leaf
  # buffer that clocked it, so that the gate and the memory's buffer stand
  # in for those two buffers. One level up left the memories 35 to 46 ps
  # behind the registers at the slow corner.
  set gate [net_driver $root]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set feed $root
  } else {
    set gate NULL
  }
  if {$gate ne "NULL" && ![dict exists $moved_gates [$gate getName]]} {
    dict set moved_gates [$gate getName] 1
    set gate_clock [$gate findITerm CLK]
    set driver [net_driver [$gate_clock getNet]]
    foreach level {1 2} {
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set feed_net [[$driver findITerm A] getNet]
      $gate_clock disconnect
      $gate_clock connect $feed_net
      puts "[$gate getName] moved up beside [$driver getName]"
      set driver [net_driver $feed_net]
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - 2 * $units}] $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/$pin by [$buffer getName] from [$feed getName]"
  incr index
}

# scan chains by leaf net
# The chains were stitched by location before the tree existed, and hold repair
# buffered every shift path that crosses between two leaves. They are put in
# order again here, ahead of the port buffers and the first repair.
source $::env(PROJECT_DIR)/flow/scripts/scan_restitch.tcl

# output ports that share a net with logic
# A scan chain can end on a flip-flop whose output also feeds logic, so that
# scan output would meet that logic with no buffer of its own.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  if {!$loads} {
    continue
  }
  # the port keeps its net, whose name parasitics are read by
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  set logic_net [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "[$bterm getName] by [$buffer getName]"
  incr index
}

# input ports that meet logic
# The chains are stitched after the ports were buffered, so a scan input can
# reach its first flip-flop with no buffer of its own.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  # the port keeps its net, whose name parasitics are read by
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer input_port_buffer_$index]
  set load_net [odb::dbNet_create $block input_port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "[$bterm getName] by [$buffer getName]"
  incr index
}

global_connect
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold at both corners, hold with its margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
