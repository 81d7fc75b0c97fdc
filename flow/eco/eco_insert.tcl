read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_PATCH)

# timing in the flow's own mode, both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the flow's barred cells, the hold delay cells among them, stay barred
set_dont_use $::env(ECO_DONT_USE)

# starting places, to count what moved
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# instances by their name without escapes, as the patch names them
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_cell {name} {
  if {![dict exists $::by_name $name]} {
    error "eco: no instance $name in the routed database"
  }
  return [dict get $::by_name $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# every net whose pins change loses its wires and is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc drop_net {net} {
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# a net of the patch: a new one, a pin of a base cell, or an input port
# behind its port buffer
proc patch_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  if {$kind eq "pin"} {
    set iterm [[find_cell $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "${::prefix}_link_[incr ::serial]"]
      $iterm connect $net
    }
    return $net
  }
  set net [[$::block findBTerm $name] getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set serial 0
set added {}
set old_nets {}

# gates
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "${prefix}_[incr serial]"]
  dict set by_name [$inst getName] $inst
  lappend added $inst
  foreach {pin reference} $pins {
    connect [$inst findITerm $pin] [patch_net $reference]
  }
}

# flip-flops, as scan flip-flops of the kind the base uses
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name pins partners
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavour]} {
    error "eco: no scan flip-flop for $master_name"
  }
  set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $master $name]
  dict set by_name $name $inst
  lappend added $inst
  foreach {pin reference} $pins {
    connect [$inst findITerm $pin] [patch_net $reference]
  }
  lappend new_flops [list $inst $partners]
}

# changed endpoints take their new logic; an output port is fed through its
# port buffer
foreach rewire $eco_rewires {
  lassign $rewire target source
  lassign $target kind name pin
  set net [patch_net $source]
  if {$kind eq "pin"} {
    lappend old_nets [net_name [connect [[find_cell $name] findITerm $pin] $net]]
    continue
  }
  set bterm [$block findBTerm $name]
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "NULL" && [string match output* [[$driver getInst] getName]]} {
    lappend old_nets [net_name [connect [[$driver getInst] findITerm A] $net]]
  } else {
    set old [$bterm getNet]
    touch $old
    $bterm disconnect
    $bterm connect $net
    touch $net
    lappend old_nets [net_name $old]
  }
}

# registers that the change removes leave their chain joined around them
set removed 0
foreach name $eco_removed {
  set inst [find_cell $name]
  set in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL"} {
    foreach iterm [loads_of $out] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        connect $iterm $in
      }
    }
    foreach bterm [$out getBTerms] {
      error "eco: removed register $name drives port [$bterm getName] directly"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend old_nets [$net getName]
    }
  }
  dict unset by_name $name
  odb::dbInst_destroy $inst
  incr removed
}

# pin places, for a block pin its own shape
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# first places: the mean of the pins on each new cell's nets, repeated so
# that cells joined only to new cells follow
proc estimate_places {} {
  set known [dict create]
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[lsearch -exact $::added $neighbour] >= 0} {
            if {![dict exists $known $neighbour]} {
              continue
            }
            lassign [dict get $known $neighbour] x y
          } else {
            lassign [pin_place $other] x y
          }
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        dict set known $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  return $known
}

# a base net and its copies behind the base's buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [loads_of [lindex $copies $index]] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $::added $inst] < 0} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

# A new gate takes each base signal from the copy nearest to it, so that it
# reuses the base's buffering and leaves the buffers of a rewired path in use.
set known [estimate_places]
set recut 0
foreach inst $added {
  if {![dict exists $known $inst]} {
    continue
  }
  lassign [dict get $known $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match ${prefix}_* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set driver [driver_of $copy]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_place $driver] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      connect $iterm $best
      lappend old_nets [$net getName]
      incr recut
    }
  }
}
puts "eco: $recut inputs moved to nearer buffered copies"
set known [estimate_places]

# sweep gates left without loads, back from the nets that lost one
set swept 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    drop_net $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [llength [loads_of $other]]} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial]} {
      touch $other
      if {[$iterm isInputSignal]} {
        lappend old_nets [$other getName]
      } else {
        lappend outputs [$other getName]
      }
    }
  }
  dict unset by_name [string map {\\ {}} [$inst getName]]
  odb::dbInst_destroy $inst
  incr swept
  foreach name $outputs {
    set other [$block findNet $name]
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      drop_net $other
    }
  }
}

foreach inst $added {
  if {![dict exists $known $inst]} {
    error "eco: no connected cell places [$inst getName]"
  }
  lassign [dict get $known $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Each new flip-flop takes the clock leaf, scan enable and chain place of the
# nearest base register on the same clock and edge: it goes into the chain
# just ahead of that register.
foreach entry $new_flops {
  lassign $entry inst partners
  lassign [dict get $known $inst] x y
  set best ""
  foreach name $partners {
    set partner [find_cell $name]
    lassign [pin_place [$partner findITerm CLK]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $partner
      set best_distance $distance
    }
  }
  connect [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$best findITerm SE] getNet]
  set chain [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${prefix}_link_[incr serial]"]
    [$inst findITerm QN] connect $output
  }
  connect [$inst findITerm SI] $chain
  connect [$best findITerm SI] $output
  puts "eco: [$inst getName] clocked from [[[$best findITerm CLK] getNet] getName], ahead of [$best getName] in its\
    chain, [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

# legalises the given cells with every other cell locked
proc legalise {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# wires of the changed nets go, and they are routed again
proc drop_wires {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

legalise $added
drop_wires $added

# The changed nets can be long where the new gates moved a load away from its
# buffers. Slew and load are repaired on those nets alone, with every base
# cell and net held.
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    unset_dont_touch [get_nets $name]
  }
}
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend buffers $inst
  }
}
puts "eco: [llength $buffers] buffers from the repair of the changed nets"
lappend added {*}$buffers
legalise $buffers
drop_wires $buffers

# timing on the global route, before the detailed route commits to it
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco: %s corner on the global route, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"

# Hold of the paths that end on a changed net is repaired on extracted wires,
# with a margin of its own, and every base cell and net held. The global
# route's estimate puts the clock far too late for hold, and the flow's
# extraction and sign-off's differ by several picoseconds at single
# endpoints, where the routed base leaves no margin.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set changed_nets [dict keys $touched]
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach name $changed_nets {
  if {[$block findNet $name] ne "NULL"} {
    unset_dont_touch [get_nets $name]
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend hold_buffers $inst
  }
}
puts "eco: [llength $hold_buffers] hold buffers on the changed paths"

# only the nets of the hold buffers are routed again
set touched [dict create]
if {[llength $hold_buffers]} {
  lappend added {*}$hold_buffers
  legalise $hold_buffers
  drop_wires $hold_buffers
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $violations routing violations after the hold repair"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  global_route -end_incremental
}
foreach corner {slow fast} {
  puts [format "eco: %s corner on extracted wires, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach name $changed_nets {
  dict set touched $name 1
}
set rerouted [llength [dict keys $touched]]

# counts
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set summary [format "eco: %d cells added (%d flip-flops), %d moved, %d removed (%d registers, %d swept gates),\
  %d nets rerouted" [llength $added] [llength $new_flops] $moved [expr {$removed + $swept}] $removed $swept $rerouted]
puts $summary

set report [open $::env(ECO_REPORTS)/eco_counts.txt w]
puts $report $summary
puts $report "eco: $violations routing violations"
close $report
set report [open $::env(ECO_REPORTS)/eco_cells.txt w]
foreach inst $added {
  puts $report [$inst getName]
}
close $report
if {$violations} {
  error "eco: the router left $violations violations"
}
if {[llength $added] + $moved > $::env(ECO_MAX_CELLS)} {
  error "eco: [expr {[llength $added] + $moved}] cells added or moved, over the limit of $::env(ECO_MAX_CELLS)"
}
write_db $::env(ECO_OUT_ODB)
