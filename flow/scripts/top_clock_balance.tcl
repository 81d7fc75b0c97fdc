# Clock balance on the routed top, a stage between detailed routing and fill.
#
# The distribution's paths are equal in cells and length, but not in the
# wires around them: the branches to the south lanes run through the strip,
# where the signal wires add coupling, and the router may take a stretch of
# them down to M5. On extracted wires the lane pins and the register trees
# are therefore evened out here, with cells of another threshold voltage in
# the same footprint, so that no wire changes:
#   - each lane pin by its leaf and branch buffers, all pins to one arrival
#     chosen so that the worst pin is nearest at both corners;
#   - each register tree by the buffers of its spine, its leaf and its
#     branch buffer, to the lanes' mean pin arrival plus the lanes' insertion
#     delay.
# A threshold-voltage step changes a buffer's delay about 2.5 times as much
# at the slow corner as at the fast one, while the wire differences it makes
# up scale about 1.2 times, so the choice weighs both corners.

namespace eval balance {
  variable scenes {slow fast}
  variable flavours {_SL _L _R}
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

proc balance::mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [balance::arrivals $pin] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

proc balance::driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "clock balance: no driver on [$net getName]"
}

# the same cell at another threshold voltage
proc balance::flavour {inst flavour} {
  variable flavours
  set name [[$inst getMaster] getName]
  foreach from $flavours {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$flavour
    }
  }
  error "clock balance: [$inst getName] ($name) has no threshold voltage in its name"
}

proc balance::set_flavours {cells choice} {
  set db [ord::get_db]
  foreach inst $cells flavour $choice {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [balance::flavour $inst $flavour]]
    $inst setDoNotTouch $kept
  }
}

proc balance::current {cells} {
  variable flavours
  return [lmap inst $cells {
    set name [[$inst getMaster] getName]
    lindex [lmap flavour $flavours {expr {[string match *$flavour $name] ? $flavour : [continue]}}] end
  }]
}

# every choice of threshold voltage for a few cells
proc balance::choices {count} {
  variable flavours
  set result {{}}
  for {set index 0} {$index < $count} {incr index} {
    set next {}
    foreach partial $result {
      foreach flavour $flavours {
        lappend next [concat $partial [list $flavour]]
      }
    }
    set result $next
  }
  return $result
}

proc balance::extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# every fourth register below a register tree's leaf
proc balance::tree_pins {net} {
  set pins {}
  set index 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[balance::tree_pins [[$inst getFirstOutput] getNet]]
    } elseif {[incr index] % 4 == 0 || [llength [$net getITerms]] < 8} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# lane pins: the leaf and the branch buffer of each
proc balance::lanes {{tree_options {}} {insertion {0 0}}} {
  set block [ord::get_db_block]
  set lanes [dict create]
  foreach pin [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]] {
    lassign [split $pin /] lane clock_pin
    set leaf [balance::driver_of [[$block findInst $lane] findITerm $clock_pin]]
    set branch [balance::driver_of [$leaf findITerm A]]
    set cells [list $leaf $branch]
    set original [balance::current $cells]
    set options {}
    foreach choice [balance::choices 2] {
      balance::set_flavours $cells $choice
      lappend options [list $choice [balance::arrivals $pin]]
    }
    balance::set_flavours $cells $original
    dict set lanes $pin [dict create cells $cells options $options]
  }

  # one arrival for all pins, taken from the options, nearest for the worst
  # pin plus what the middle tree can reach of the register target it sets
  set best {}
  dict for {pin entry} $lanes {
    foreach option [dict get $entry options] {
      set target [lindex $option 1]
      set worst 0.0
      set picks {}
      set sum_slow 0.0
      set sum_fast 0.0
      dict for {other other_entry} $lanes {
        set pick {}
        foreach candidate [dict get $other_entry options] {
          lassign $candidate choice arrival
          set error [expr {max(abs([lindex $arrival 0] - [lindex $target 0]), abs([lindex $arrival 1] - [lindex $target 1]))}]
          if {![llength $pick] || $error < [lindex $pick 0]} {
            set pick [list $error $choice $arrival]
          }
        }
        set worst [expr {max($worst, [lindex $pick 0])}]
        lappend picks $other [lindex $pick 1]
        set sum_slow [expr {$sum_slow + [lindex $pick 2 0]}]
        set sum_fast [expr {$sum_fast + [lindex $pick 2 1]}]
      }
      set count [dict size $lanes]
      set register_slow [expr {$sum_slow / $count + [lindex $insertion 0]}]
      set register_fast [expr {$sum_fast / $count + [lindex $insertion 1]}]
      set tree_error 0.0
      if {[llength $tree_options]} {
        set tree_error 1e9
        foreach tree_option $tree_options {
          lassign [lindex $tree_option 1] slow fast
          set tree_error [expr {min($tree_error, max(abs($slow - $register_slow), abs($fast - $register_fast)))}]
        }
      }
      set score [expr {$worst + $tree_error}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score $target $picks $worst $tree_error]
      }
    }
  }
  balance::say [format "lane pins chosen with the middle tree: worst pin %.1f ps, tree %.1f ps" \
    [lindex $best 3] [lindex $best 4]]
  lassign $best score target picks
  foreach {pin choice} $picks {
    balance::set_flavours [dict get $lanes $pin cells] $choice
    balance::say [format "%s: leaf and branch %s, %s ps" $pin [join $choice " "] \
      [join [lmap value [balance::arrivals $pin] {format %.1f $value}] " / "]]
  }
  return $target
}

# register trees: the spine, the leaf and the branch buffer of each, moved
# one cell and one step at a time while the worse corner comes nearer
proc balance::tree {leaf_name target} {
  variable flavours
  set block [ord::get_db_block]
  set leaf [$block findInst $leaf_name]
  set branch [balance::driver_of [$leaf findITerm A]]
  set cells [list $branch $leaf]
  set net [[$leaf getFirstOutput] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match ${leaf_name}_net_spine_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    set net [[$next getFirstOutput] getNet]
  }
  set pins [balance::tree_pins [[$leaf getFirstOutput] getNet]]
  set now [balance::mean_arrivals $pins]
  set error [expr {max(abs([lindex $now 0] - [lindex $target 0]), abs([lindex $now 1] - [lindex $target 1]))}]
  set start $now

  # A tree of four cells or fewer tries every mix of threshold voltages
  # first: one step at a time left the middle tree 5 ps late at the slow
  # corner, where only a pair of steps came nearer.
  if {[llength $cells] <= 4} {
    set best [list $error [balance::current $cells] $now]
    foreach choice [balance::choices [llength $cells]] {
      balance::set_flavours $cells $choice
      set trial [balance::mean_arrivals $pins]
      set trial_error [expr {max(abs([lindex $trial 0] - [lindex $target 0]), abs([lindex $trial 1] - [lindex $target 1]))}]
      if {$trial_error < [lindex $best 0] - 0.1} {
        set best [list $trial_error $choice $trial]
      }
    }
    lassign $best error choice now
    balance::set_flavours $cells $choice
  }

  while {$error > 0.5} {
    set best {}
    foreach inst $cells {
      set original [balance::current [list $inst]]
      foreach flavour $flavours {
        if {$flavour eq $original} {
          continue
        }
        balance::set_flavours [list $inst] [list $flavour]
        set trial [balance::mean_arrivals $pins]
        balance::set_flavours [list $inst] $original
        set trial_error [expr {max(abs([lindex $trial 0] - [lindex $target 0]), abs([lindex $trial 1] - [lindex $target 1]))}]
        if {$trial_error < $error - 0.1 && (![llength $best] || $trial_error < [lindex $best 0])} {
          set best [list $trial_error $inst $flavour $trial]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best error inst flavour now
    balance::set_flavours [list $inst] [list $flavour]
  }
  balance::say [format "%s tree: %.1f / %.1f ps before, %.1f / %.1f ps after, target %.1f / %.1f ps, cells %s" \
    $leaf_name {*}$start {*}$now {*}$target [join [balance::current $cells] " "]]
}

# a short tree's mean arrival for every mix of its cells' threshold voltages
proc balance::tree_options {leaf_name} {
  set block [ord::get_db_block]
  set leaf [$block findInst $leaf_name]
  set branch [balance::driver_of [$leaf findITerm A]]
  set cells [list $branch $leaf]
  set net [[$leaf getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match ${leaf_name}_net_spine_* [[$iterm getInst] getName]]} {
      return {}
    }
  }
  set pins [balance::tree_pins $net]
  set original [balance::current $cells]
  set options {}
  foreach choice [balance::choices [llength $cells]] {
    balance::set_flavours $cells $choice
    lappend options [list $choice [balance::mean_arrivals $pins]]
  }
  balance::set_flavours $cells $original
  return $options
}

# registers of the core clock that a lane's data pins reach or are reached
# from, without the test and reset pins, as the own clock check takes them
proc balance::lane_registers {lane_name registers} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $lane_name]] {
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set skip [expr {$pin_name eq "clk"}]
    foreach pattern {scan_en test_mode scan_in* scan_out* rst_n axil_rst_n} {
      if {[string match $pattern $pin_name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found {}
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set name [get_full_name $clock_pin]
        if {[dict exists $registers $name]} {
          lappend found $name
        }
      }
    }
  }
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $registers $name]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# Each lane pin is moved last, with the register trees in place, to the
# arrival that puts its own registers' earliest and latest nearest to pin
# plus insertion at both corners, while all pins stay within 8 ps of each
# other: the trees' mean at their target still left single registers of the
# latest lane 10.4 ps early at the fast corner.
proc balance::trim {insertion} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "chest_lane"} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    dict set registers [get_full_name $pin] {}
  }
  set arrivals [dict create]
  set pins [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]]
  set pin_arrivals [dict create]
  foreach pin $pins {
    dict set pin_arrivals $pin [balance::arrivals $pin]
  }
  foreach pin $pins {
    lassign [split $pin /] lane clock_pin
    set span {1e9 -1e9 1e9 -1e9}
    foreach register [balance::lane_registers $lane $registers] {
      if {![dict exists $arrivals $register]} {
        dict set arrivals $register [balance::arrivals $register]
      }
      lassign [dict get $arrivals $register] slow fast
      lassign $span slow_low slow_high fast_low fast_high
      set span [list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
        [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]]
    }
    if {[lindex $span 0] > [lindex $span 1]} {
      error "clock balance: no register talks to $lane"
    }
    set leaf [balance::driver_of [[$block findInst $lane] findITerm $clock_pin]]
    set branch [balance::driver_of [$leaf findITerm A]]
    set cells [list $leaf $branch]
    set original [balance::current $cells]
    set best {}
    foreach choice [balance::choices 2] {
      balance::set_flavours $cells $choice
      set arrival [balance::arrivals $pin]
      lassign $span slow_low slow_high fast_low fast_high
      set slow_target [expr {[lindex $arrival 0] + [lindex $insertion 0]}]
      set fast_target [expr {[lindex $arrival 1] + [lindex $insertion 1]}]
      set worst [expr {max(abs($slow_low - $slow_target), abs($slow_high - $slow_target), \
        abs($fast_low - $fast_target), abs($fast_high - $fast_target))}]
      set others [dict remove $pin_arrivals $pin]
      set spread 0.0
      foreach corner {0 1} {
        set values [lmap value [dict values $others] {lindex $value $corner}]
        lappend values [lindex $arrival $corner]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
      }
      if {$choice eq $original} {
        set start $worst
      }
      if {$spread <= 8.0 && (![llength $best] || $worst < [lindex $best 0] - 0.1 || \
          ($choice eq $original && $worst <= [lindex $best 0] + 0.1))} {
        set best [list $worst $choice $arrival]
      }
    }
    lassign $best worst choice arrival
    balance::set_flavours $cells $choice
    dict set pin_arrivals $pin $arrival
    balance::say [format "trim %s: leaf and branch %s, %.1f / %.1f ps, worst register %.1f ps (%.1f ps before)" \
      $pin [join $choice " "] {*}$arrival $worst $start]
  }
}

# registers below a clock cell, through the buffers of its tree
proc balance::registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[balance::registers_below [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# the worst offset of a set of registers at both corners, each against the
# targets of the lanes it talks to
proc balance::worst_of {names targets} {
  set worst 0.0
  foreach name $names {
    lassign [balance::arrivals $name] slow fast
    foreach target [dict get $targets $name] {
      set worst [expr {max($worst, abs($slow - [lindex $target 0]), abs($fast - [lindex $target 1]))}]
    }
  }
  return $worst
}

# Last, each clock buffer that drives a register more than 8 ps from its
# lane's pin plus insertion takes the threshold voltage that brings the
# worst of its registers nearest, each against the lanes it talks to: the
# pins' trim leaves a lane's registers spread over 7 to 8 ps, so a single
# early register of the fast corner is moved on its own leaf, where a step
# makes it later at both corners, and the step's larger slow-corner delay
# falls on registers that were early there too.
proc balance::leaves {insertion} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "chest_lane"} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      continue
    }
    dict set registers [get_full_name $pin] {}
  }
  # the targets of each register, one for each lane it talks to
  set targets [dict create]
  set lane_drivers {}
  foreach pin [lsort [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]] {
    lassign [split $pin /] lane clock_pin
    lappend lane_drivers [[balance::driver_of [[$block findInst $lane] findITerm $clock_pin]] getName]
    set target [lmap value [balance::arrivals $pin] add $insertion {expr {$value + $add}}]
    foreach register [balance::lane_registers $lane $registers] {
      dict lappend targets $register $target
    }
  }
  # the database's names of the registers' clock pins lack the timer's
  # escapes, so both are kept
  set drivers [dict create]
  set timer_names [dict create]
  dict for {register target} $targets {
    set iterm [sta::sta_to_db_pin [get_pins $register]]
    dict set timer_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $register
    set driver [balance::driver_of $iterm]
    dict set drivers [$driver getName] $driver
  }
  foreach name [lsort [dict keys $drivers]] {
    if {$name in $lane_drivers} {
      continue
    }
    set driver [dict get $drivers $name]
    set below [lmap register [balance::registers_below [[$driver getFirstOutput] getNet]] {
      expr {[dict exists $timer_names $register] ? [dict get $timer_names $register] : [continue]}
    }]
    set start [balance::worst_of $below $targets]
    if {$start <= 8.0} {
      continue
    }
    set original [balance::current [list $driver]]
    set best [list $start $original]
    foreach flavour {_SL _L _R} {
      if {$flavour eq $original} {
        continue
      }
      balance::set_flavours [list $driver] [list $flavour]
      set worst [balance::worst_of $below $targets]
      if {$worst < [lindex $best 0] - 0.1} {
        set best [list $worst $flavour]
      }
    }
    lassign $best worst flavour
    balance::set_flavours [list $driver] [list $flavour]
    balance::say [format "leaf %s (%d registers at the lanes): %s, worst register %.1f ps (%.1f ps before)" \
      $name [llength $below] $flavour $worst $start]
  }
}

proc balance::run {insertion} {
  balance::extract
  balance::say [format "lane insertion %.1f / %.1f ps at the slow / fast corner" {*}$insertion]
  set pins [lmap pin [get_pins u_lane*/clk] {get_full_name $pin}]
  foreach pin $pins {
    balance::say [format "routed: %s %s ps" $pin [join [lmap value [balance::arrivals $pin] {format %.1f $value}] " / "]]
  }
  balance::lanes [balance::tree_options clkdist_leaf_centre] $insertion
  set mean [balance::mean_arrivals $pins]
  set target [lmap pin $mean add $insertion {expr {$pin + $add}}]
  balance::say [format "lane pins' mean %.1f / %.1f ps, register target %.1f / %.1f ps" {*}$mean {*}$target]
  foreach leaf {clkdist_leaf_west clkdist_leaf_centre clkdist_leaf_east clkdist_leaf_axil} {
    balance::tree $leaf $target
  }
  balance::trim $insertion
  balance::leaves $insertion
}
