# The top's registers must be clocked later than the lane clock pins by the
# lanes' own insertion delay. One tree over both kinds of sink put most of
# that delay into separate branches, where the derates turned it into 110 ps
# of skew between top registers. Here the lane pins and the top's registers
# get trees of their own under two root buffers at the clock port, and the
# difference is made up by a chain of buffers ahead of the register tree's
# root, which every top register shares.

proc top_clock_roots {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock_net [$block findNet clk]
  set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + 2 * $units}]
  set y [$port_box yMin]

  set roots {}
  foreach kind {lanes registers} {
    set buffer [odb::dbInst_create $block $root_master clkbuf_${kind}_root]
    set net [odb::dbNet_create $block clk_$kind]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set roots $kind $net
  }

  set moved {lanes 0 registers 0}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_*_root [$inst getName]] || [$iterm isOutputSignal]} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "lanes" : "registers"}]
    $iterm disconnect
    $iterm connect [dict get $roots $kind]
    dict incr moved $kind
  }
  puts "clock roots: [dict get $moved lanes] lane pins, [dict get $moved registers] register pins"
}

proc mean_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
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

# buffers ahead of the register tree's root until the registers sit at the
# lanes' pins plus insertion, as close as one buffer allows at both corners
proc top_clock_delay {insertion_slow insertion_fast} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [$block findInst clkbuf_registers_root]
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  lassign [$root getLocation] x y

  set lane_pins [get_pins u_lane*/clk]
  set register_pins {}
  set index 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![string match u_lane* [get_full_name $pin]] && [incr index] % 4 == 0} {
      lappend register_pins $pin
    }
  }

  set count 0
  set last_error inf
  while {1} {
    estimate_parasitics -placement
    lassign [top_clock_mean $lane_pins] lanes_slow lanes_fast
    lassign [top_clock_mean $register_pins] registers_slow registers_fast
    set missing_slow [expr {$lanes_slow + $insertion_slow - $registers_slow}]
    set missing_fast [expr {$lanes_fast + $insertion_fast - $registers_fast}]
    set error [expr {max(abs($missing_slow), abs($missing_fast))}]
    puts [format "clock delay: lane pins %.1f / %.1f ps, top registers %.1f / %.1f ps, %.1f / %.1f ps to add (slow / fast)" \
      $lanes_slow $lanes_fast $registers_slow $registers_fast $missing_slow $missing_fast]
    if {$error > $last_error} {
      # the last buffer overshot: take it out again
      incr count -1
      set buffer [$block findInst clkbuf_registers_delay_$count]
      set feed [[$buffer findITerm A] getNet]
      set net [[$buffer findITerm Y] getNet]
      [$root findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      [$root findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    if {$missing_slow < 0 || $missing_fast < 0 || $count >= 40} {
      break
    }
    set last_error $error
    set feed [[$root findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_registers_delay_$count]
    set net [odb::dbNet_create $block clk_registers_delay_$count]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$root findITerm A] connect $net
    $buffer setLocation [expr {$x + ($count + 1) * 2 * $units}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "clock delay: $count buffers ahead of the register tree"
}

# The axil_clk registers are top registers too. Their tree alone is short,
# and in shift mode, where one clock drives both ports, the outputs they
# launch missed hold by 390 ps against budgets counted from the mean of all
# registers. A chain at the axil_clk port brings them to the clk registers.
proc top_axil_delay {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm axil_clk]
  set port_net [$port getNet]
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + 4 * $units}]
  set y [$port_box yMin]

  set axil_pins [all_registers -clock_pins -clock axil_clk]
  set clk_pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![string match u_lane* [get_full_name $pin]]} {
      lappend clk_pins $pin
    }
  }

  set count 0
  while {1} {
    estimate_parasitics -placement
    set axil [mean_clock_arrival $axil_pins]
    set core [mean_clock_arrival $clk_pins]
    set missing [expr {$core - $axil}]
    puts [format "axil_clk delay: axil_clk registers %.1f ps, clk registers %.1f ps, %.1f ps to add" \
      $axil $core $missing]
    if {$missing < 12.0 || $count >= 40} {
      break
    }
    set buffer [odb::dbInst_create $block $delay_master clkbuf_axil_delay_$count]
    set net [odb::dbNet_create $block axil_clk_delay_$count]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + $count * 2 * $units}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "axil_clk delay: $count buffers at the port"
}
