set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set stage 6_final
if {[info exists ::env(FLAT_TOP_STAGE)] && $::env(FLAT_TOP_STAGE) ne ""} {
  set stage $::env(FLAT_TOP_STAGE)
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $::env(FLAT_SUMMARY) w]
set faults {}

proc note {text} {
  puts $::summary $text
  puts "flat: $text"
}

proc fault {text} {
  lappend ::faults $text
  note "FAIL $text"
}

proc finish {} {
  if {[llength $::faults]} {
    note "result FAIL ([llength $::faults])"
    close $::summary
    exit 1
  }
  note "result PASS"
  close $::summary
  exit 0
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# clock arrival at the register or memory that holds a path's start, and 0
# at a port
proc launch_clock {end side} {
  set start [[[$end path] start_path] pin]
  if {[$start is_top_level_port]} {
    return 0
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
      return [expr {[$path arrival] - [lindex [[$end source_clk] waveform] 0]}]
    }
  }
  return 0
}

note "flat timing of $::env(FLAT_TOP) with $::env(FLAT_LANE) copies, corner $corner, mode $mode, top at $stage"

# inputs
# A placed top has no wires yet. Only then may its SPEF be left out.
set top_spef $::env(FLAT_TOP_SPEF)
set placed_top [string match 3_* $stage]
if {$top_spef eq "" && !$placed_top} {
  fault "missing input: no SPEF for the top at $stage"
  finish
}
set inputs [concat $::env(FLAT_LIB_FILES) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
  $::env(FLAT_LANE_SPEF) $top_spef $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fault "missing input: $file"
  }
}
if {[llength $faults]} {
  finish
}

# netlists
foreach file $::env(FLAT_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(FLAT_LANE)" *] {get_full_name $cell}]]
if {![llength $copies]} {
  fault "missing input: no instance of $::env(FLAT_LANE) in $::env(FLAT_TOP_NETLIST)"
  finish
}
note "lane copies: $copies"

# parasitics
# The top's file goes last. The annotation report checks the joins of the
# nets of the last file read, and every net across a lane edge is in it.
set read_copies $copies
if {[info exists ::env(FLAT_LANE_COPIES)] && $::env(FLAT_LANE_COPIES) ne ""} {
  set read_copies $::env(FLAT_LANE_COPIES)
}
foreach copy $read_copies {
  read_spef -path $copy $::env(FLAT_LANE_SPEF)
}
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  note "WARNING the top's wires are not annotated: it is read at $stage, before routing"
}

# annotation
# Every driver with a load must have parasitics, with every load joined to it.
# Unloaded outputs (the unused half of an adder) carry no wire and are left
# out. A net that leaves a lane is only partly annotated while the top has no
# SPEF.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set missing [dict create top 0]
set partial [dict create top 0]
foreach copy $copies {
  dict set missing $copy 0
  dict set partial $copy 0
}
set section missing
set report [open $reports/annotation.rpt]
while {[gets $report line] >= 0} {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set section partial
    continue
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set level top
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $missing [string range $name 0 $slash-1]]} {
    set level [string range $name 0 $slash-1]
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set loads 1
  if {[llength $pins] == 1} {
    set net [get_nets -quiet -of_objects $pins]
    set loads [expr {[llength $net] ? [llength [sta::net_load_pins $net]] : 0}]
  }
  if {$loads} {
    dict incr $section $level
  }
}
close $report
foreach level [dict keys $missing] {
  set count [dict get $missing $level]
  set part [dict get $partial $level]
  if {$top_spef eq ""} {
    if {$level eq "top"} {
      continue
    }
    note "$level: annotated inside, $part drivers partly annotated across the edge"
    continue
  }
  if {$count || $part} {
    fault "$level: not annotated, $count loaded drivers without parasitics and $part with part of them"
  } else {
    note "$level: annotated"
  }
}

# constraints
# The top's port budgets count from the mean clock arrival once a tree is
# built. A placed top has none, so its ports stay on the ideal edge.
set ::clock_tree_built [expr {!$placed_top}]

# The helper that the SDC sources takes the mean over every register. The
# top's sign-off sees the lanes as macros and counts its own registers only,
# so the lanes' registers are hidden from it while the SDC is read. With them
# the mean moved by 20 ps and est_data missed hold at the fast corner.
rename all_registers flat_all_registers
proc all_registers {args} {
  set found [flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  lmap pin $found {
    if {[lindex [split [get_full_name $pin] /] 0] in $::copies} {
      continue
    }
    set pin
  }
}
read_sdc $::env(FLAT_SDC)
rename all_registers {}
rename flat_all_registers all_registers
set_propagated_clock [all_clocks]

# unconstrained endpoints and other gaps
check_setup -verbose > $reports/check_setup.rpt
set report [open $reports/check_setup.rpt]
set text [read $report]
close $report
set kind ""
set unconstrained 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    if {![regexp {^(input ports missing set_input_delay|unconstrained endpoint)} $kind]} {
      fault "check_setup: [string range $line 9 end]"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }

  # an input without a delay passes only where an exception bounds every
  # path from it, as set_max_delay does for the resets
  if {[string match "input ports missing set_input_delay*" $kind]} {
    set port [get_ports $name]
    if {[llength [sta::find_timing_paths -from $port -path_delay max -group_path_count 1]]} {
      note "input without delay, bounded by an exception: $name"
    } else {
      fault "check_setup: input $name has no delay and no bound"
    }
  }

  # An input port that drives nothing (the low AXI4-Lite address bits) is
  # listed as an endpoint once the top's SPEF is read. No path starts there.
  if {[string match "unconstrained endpoint*" $kind]} {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet -of_objects $port]
    if {[llength $port] && [get_property $port direction] eq "input"
        && (![llength $net] || ![llength [sta::net_load_pins $net]])} {
      note "input port without loads, not timed: $name"
    } else {
      incr unconstrained
      fault "check_setup: unconstrained endpoint $name"
    }
  }
}
note "unconstrained endpoints: $unconstrained"

# slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 50 -format end > $reports/$check.rpt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance} \
    >> $reports/$check.rpt
  note "$check: worst [ps $worst] ps, total [ps $total] ps, $violators violating endpoints"
  if {$worst < 0} {
    fault "$check: negative slack at $corner in $mode, worst [ps $worst] ps over $violators endpoints"
  }
}

# paths across the lane edge
set into {}
set out_of {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
foreach {side check} {max setup min hold} {
  foreach {direction pins} [list "top to lane" $into "lane to top" $out_of] {
    set ends [sta::find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      note "$check $direction: no path"
      continue
    }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    note "$check $direction: worst [ps [$end slack]] ps, clocks [ps [launch_clock $end $side]] ps at the start\
      and [ps [$end target_clk_delay]] ps at the end, from $start to [get_full_name [$path pin]]"
  }
  set file $reports/boundary_$check.rpt
  report_checks -through $into -path_delay $side -group_path_count 20 -format end > $file
  report_checks -through $out_of -path_delay $side -group_path_count 20 -format end >> $file
  report_checks -through $into -path_delay $side -format full_clock_expanded >> $file
  report_checks -through $out_of -path_delay $side -format full_clock_expanded >> $file
}

# memories inside the lanes
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
note "memories: [llength $memories]"
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -to $memories -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    note "$check into memories: worst [ps [$end slack]] ps at [get_full_name [[$end path] pin]]"
  }
  set ends [sta::find_timing_paths -from $memories -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    note "$check from memories: worst [ps [$end slack]] ps to [get_full_name [[$end path] pin]]"
  }
  report_checks -to $memories -path_delay $side -format full_clock_expanded > $reports/memories_$check.rpt
  report_checks -from $memories -path_delay $side -format full_clock_expanded >> $reports/memories_$check.rpt
}

# clock latency of each level
# late arrival of the rising edge at every register and memory clock pin,
# derate included
foreach clock [all_clocks] {
  set edge [lindex [$clock waveform] 0]
  set latency {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    set level top
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $copies} {
      set level [string range $name 0 $slash-1]
    }
    dict lappend latency $level [expr {[$path arrival] - $edge}]
  }
  foreach level [lsort -dictionary [dict keys $latency]] {
    set times [dict get $latency $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note "latency of [get_name $clock] at $level: mean [ps $mean] ps, [ps [tcl::mathfunc::min {*}$times]]\
      to [ps [tcl::mathfunc::max {*}$times]] ps over [llength $times] clock pins"
  }
}

# clock reports
report_clock_latency > $reports/clocks.rpt
report_clock_skew -setup >> $reports/clocks.rpt
report_clock_skew -hold >> $reports/clocks.rpt

finish
