# Clock balance on the routed top, a stage between detailed routing and fill.
#
# The tree is built on estimated wires, and after detailed routing the eight
# lane clock pins arrived 57 ps apart at the slow corner (362 to 419 ps) and
# 31 ps apart at the fast one, against the 10 ps of the architecture; the
# top's registers came 39 ps (slow) and 46 ps (fast) before the lane pins
# plus the lanes' internal insertion delay. This stage measures the routed
# tree on extracted wires and evens it out:
#   - every lane pin is brought to the latest one, first by buffers put in
#     front of the lane's leaf buffer (coarse, about 22 ps slow and 14 ps
#     fast each), then by moving cells that serve that lane alone to a slower
#     threshold voltage (fine, a few ps each, mostly at the slow corner; same
#     footprint, so no new wires);
#   - the top's clk registers are brought to the lanes' mean pin arrival plus
#     the lanes' insertion delay, by the same two means at the register
#     tree's root chain;
#   - the axil_clk registers are brought to the clk registers at the root of
#     their chain.
# New buffers are legalised with every other cell locked and routed
# incrementally. Every figure is the late arrival of a clock pin at the slow
# and the fast corner together. A buffer's delay changes by a ratio of about
# 1.6 between them, a threshold-voltage move by about 3, and the lane paths'
# own differences lie in between, so both corners are matched by mixing the
# two; the registers' tree scales by 1.54 and the lanes' pins plus insertion
# by 1.47, which no mix of these cells removes (about +11 ps slow against
# -13 ps fast remain). The own clock check judges the final layout.

namespace eval balance {
  # first guess of one buffer's delay at each corner, replaced by the
  # measured one after the first round
  variable step_ps {22.0 14.0}
  variable tolerance_ps 1.5
  # slow-corner delay by which the registers may pass their target after the
  # buffers, where the fast corner still asks for more
  variable overshoot_ps 24.0
  variable scenes {slow fast}
  variable count 0
}

proc balance::say {text} {
  puts "clock balance: $text"
}

# late arrival of the rising clock at a pin, at each corner
proc balance::arrivals {pin_name} {
  variable scenes
  set pin [get_pins $pin_name]
  set result {}
  foreach scene $scenes {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match value]} {
      error "clock balance: no rising clock arrival at $pin_name at $scene: $text"
    }
    lappend result $value
  }
  return $result
}

proc balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean late arrival of a set of pins, at each corner
proc balance::mean_arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lassign [balance::arrivals $pin] s f
    lappend slow $s
    lappend fast $f
  }
  return [list [balance::mean $slow] [balance::mean $fast]]
}

proc balance::plus {a b} {
  return [lmap x $a y $b {expr {$x + $y}}]
}

proc balance::minus {a b} {
  return [lmap x $a y $b {expr {$x - $y}}]
}

proc balance::show {pair} {
  return [format "%.1f/%.1f" {*}$pair]
}

proc balance::extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# clock pins of the top's registers on one clock, lanes left out
proc balance::register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match u_lane* [get_full_name $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# the instance that drives an input pin
proc balance::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the clock buffers that serve one sink alone, from the sink upwards: each
# drives a net with a single load
proc balance::own_cells {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver [balance::driver_of $iterm]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
  return $cells
}

# puts one buffer in front of an input pin, next to its instance
proc balance::insert_before {iterm master} {
  variable count
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clkbal_buf_$count]
  set net [odb::dbNet_create $block clkbal_net_$count]
  incr count
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# whole buffers, as many as leave the sink nearest to its target at the
# worse corner; a sink that needs more at the fast corner than a buffer's
# ratio gives takes the buffer and lets the others follow
proc balance::coarse {missing entry master} {
  variable step_ps
  lassign $missing slow fast
  lassign $step_ps step_slow step_fast
  set buffers 0
  set best [expr {max(abs($slow), abs($fast))}]
  for {set count 1} {$count <= 40} {incr count} {
    set error [expr {max(abs($slow - $count * $step_slow), abs($fast - $count * $step_fast))}]
    if {$error >= $best} {
      break
    }
    set best $error
    set buffers $count
  }
  for {set i 0} {$i < $buffers} {incr i} {
    balance::insert_before $entry $master
  }
  return [expr {max($buffers, 0)}]
}

# whole buffers by the fast corner, where threshold voltages move little,
# as long as the slow corner is not passed by more than the lanes' threshold
# voltages can follow
proc balance::coarse_fast {missing entry master} {
  variable step_ps
  variable overshoot_ps
  lassign $missing slow fast
  lassign $step_ps step_slow step_fast
  set buffers [expr {max(0, int(round($fast / $step_fast)))}]
  while {$buffers > 0 && $buffers * $step_slow - $slow > $overshoot_ps} {
    incr buffers -1
  }
  for {set i 0} {$i < $buffers} {incr i} {
    balance::insert_before $entry $master
  }
  return $buffers
}

# legalises new cells with all others locked, and routes what changed
proc balance::place_and_route {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkbal_buf_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
}

proc balance::measure {groups insertion} {
  set lanes [dict create]
  foreach pin [dict get $groups lanes] {
    dict set lanes $pin [balance::arrivals $pin]
  }
  set latest [list [tcl::mathfunc::max {*}[lmap pair [dict values $lanes] {lindex $pair 0}]] \
    [tcl::mathfunc::max {*}[lmap pair [dict values $lanes] {lindex $pair 1}]]]
  return [dict create lanes $lanes latest $latest \
    registers [balance::mean_arrivals [dict get $groups registers]] \
    axil [balance::mean_arrivals [dict get $groups axil]] \
    register_target [balance::plus $latest $insertion]]
}

proc balance::report {tag figures} {
  set lanes [dict values [dict get $figures lanes]]
  foreach corner {0 1} name {slow fast} {
    set values [lmap pair $lanes {lindex $pair $corner}]
    balance::say [format "%s, %s: lane pins %s ps, spread %.1f ps; clk registers %.1f ps (target %.1f),\
      axil_clk registers %.1f ps" $tag $name [join [lmap value $values {format %.1f $value}] " "] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      [lindex [dict get $figures registers] $corner] [lindex [dict get $figures register_target] $corner] \
      [lindex [dict get $figures axil] $corner]]
  }
}

# the next slower threshold voltage of a buffer, or "" at the slowest
proc balance::slower {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc balance::error_of {target now} {
  return [tcl::mathfunc::max {*}[lmap t $target n $now {expr {abs($t - $n)}}]]
}

# fine: moves cells that serve one sink alone to a slower threshold voltage
# while that brings the sink closer to its targets at both corners
proc balance::fine {cells measure target} {
  variable tolerance_ps
  set db [ord::get_db]
  set swapped 0
  while {1} {
    set best_error [balance::error_of $target [uplevel #0 $measure]]
    if {$best_error <= $tolerance_ps} {
      break
    }
    set best ""
    foreach cell $cells {
      set slower [balance::slower [[$cell getMaster] getName]]
      if {$slower eq ""} {
        continue
      }
      set old [$cell getMaster]
      $cell swapMaster [$db findMaster $slower]
      set error [balance::error_of $target [uplevel #0 $measure]]
      $cell swapMaster $old
      if {$error < $best_error - 0.05} {
        set best_error $error
        set best [list $cell $slower]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell slower
    $cell swapMaster [$db findMaster $slower]
    incr swapped
  }
  return $swapped
}

# a group of registers is followed at its root buffer's output, which moves
# every register of the group alike
proc balance::group_arrivals {root_pin offset} {
  return [balance::plus [balance::arrivals $root_pin] $offset]
}

# the fine step for a common lane target: each lane to it, then
# the clk registers to the lanes' mean pin arrival plus insertion, then the
# axil_clk registers to the clk registers; scored by the worst of the lane
# spreads and the two register offsets at either corner
proc balance::fine_all {lane_pins lane_cells root_cells offsets roots target insertion} {
  set slow {}
  set fast {}
  foreach pin $lane_pins {
    balance::fine [dict get $lane_cells $pin] [list balance::arrivals $pin] $target
    lassign [balance::arrivals $pin] s f
    lappend slow $s
    lappend fast $f
  }
  set lanes [list [balance::mean $slow] [balance::mean $fast]]
  set register_target [balance::plus $lanes $insertion]
  set register_pin [dict get $roots registers]/Y
  balance::fine [dict get $root_cells registers] \
    [list balance::group_arrivals $register_pin [dict get $offsets registers]] $register_target
  set registers [balance::group_arrivals $register_pin [dict get $offsets registers]]
  set axil_pin [dict get $roots axil]/Y
  balance::fine [dict get $root_cells axil] \
    [list balance::group_arrivals $axil_pin [dict get $offsets axil]] $registers
  set axil [balance::group_arrivals $axil_pin [dict get $offsets axil]]
  set spread [list [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
  set register_offset [balance::minus $registers $register_target]
  set axil_offset [balance::minus $axil $registers]
  set score [tcl::mathfunc::max {*}$spread {*}[lmap v [concat $register_offset $axil_offset] {expr {abs($v)}}]]
  return [dict create score $score text [format \
    "lane spread %s, clk registers %s, axil_clk registers %s ps (slow/fast)" \
    [balance::show $spread] [format "%+.1f/%+.1f" {*}$register_offset] [format "%+.1f/%+.1f" {*}$axil_offset]]]
}

# insertion: the lanes' internal insertion delay at the slow and fast corner
proc balance::run {insertion} {
  variable step_ps
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set lane_pins [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]]
  set groups [dict create lanes $lane_pins registers [balance::register_pins clk] \
    axil [balance::register_pins axil_clk]]
  set register_root [[$block findInst clkbuf_registers_root] findITerm A]
  set axil_root [[$block findInst clkbuf_axil_delay_0] findITerm A]
  # each lane's leaf buffer takes the new buffers at its input
  set entries {}
  foreach pin $lane_pins {
    lassign [split $pin /] lane clock_pin
    set leaf [balance::driver_of [[$block findInst $lane] findITerm $clock_pin]]
    dict set entries $pin [$leaf findITerm A]
  }

  balance::extract
  set figures [balance::measure $groups $insertion]
  balance::report "routed" $figures
  balance::say "lane insertion [balance::show $insertion] ps at the slow/fast corner"

  # coarse rounds, each routed and extracted again
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set latest [dict get $figures latest]
    set added 0
    set counts {}
    foreach pin $lane_pins {
      set buffers [balance::coarse [balance::minus $latest [dict get $figures lanes $pin]] \
        [dict get $entries $pin] $master]
      dict set counts $pin $buffers
      incr added $buffers
    }
    set registers [dict get $figures registers]
    set register_missing [balance::minus [dict get $figures register_target] $registers]
    set register_added [balance::coarse_fast $register_missing $register_root $master]
    set registers_after [balance::plus $registers [lmap step $step_ps {expr {$step * $register_added}}]]
    set axil_added [balance::coarse [balance::minus $registers_after [dict get $figures axil]] $axil_root $master]
    balance::say "round $round: $added buffers at lane pins, $register_added at the clk registers,\
      $axil_added at the axil_clk registers"
    if {$added + $register_added + $axil_added == 0} {
      global_route -end_incremental
      break
    }
    balance::place_and_route
    balance::extract
    set before $figures
    set figures [balance::measure $groups $insertion]
    balance::report "round $round" $figures
    # one buffer's delay as measured at the lane pins
    if {$added} {
      set gained {0.0 0.0}
      dict for {pin buffers} $counts {
        if {$buffers} {
          set gained [balance::plus $gained \
            [balance::minus [dict get $figures lanes $pin] [dict get $before lanes $pin]]]
        }
      }
      set step_ps [lmap value $gained {expr {$value / $added}}]
      balance::say "one buffer: [balance::show $step_ps] ps"
    }
  }
  balance::say "clk registers from their target after the buffers: [balance::show \
    [balance::minus [dict get $figures registers] [dict get $figures register_target]]] ps"

  # fine: threshold voltages of cells that serve one sink alone
  set lane_cells [dict create]
  set all_cells {}
  foreach pin $lane_pins {
    set cells [balance::own_cells [[$block findInst [lindex [split $pin /] 0]] findITerm clk]]
    dict set lane_cells $pin $cells
    lappend all_cells {*}$cells
  }
  set roots {registers clkbuf_registers_root axil clkbuf_axil_delay_0}
  set root_cells [dict create]
  set offsets [dict create]
  dict for {group root_inst} $roots {
    set cells [balance::own_cells [[$block findInst $root_inst] findITerm A]]
    dict set root_cells $group $cells
    lappend all_cells {*}$cells
    dict set offsets $group [balance::minus [dict get $figures $group] [balance::arrivals $root_inst/Y]]
  }
  set original [lmap cell $all_cells {$cell getMaster}]
  set outcome [balance::fine_all $lane_pins $lane_cells $root_cells $offsets $roots \
    [dict get $figures latest] $insertion]
  balance::say "fine step: [dict get $outcome text]"
  set swapped 0
  foreach cell $all_cells master $original {
    if {[$cell getMaster] ne $master} {
      incr swapped
    }
  }
  set figures [balance::measure $groups $insertion]
  balance::say "$swapped cells moved to a slower threshold voltage"
  balance::report "balanced" $figures
  return $figures
}
