# Hold slack on the flow's wire estimate against extraction, on one routed
# database at one corner. The difference at the endpoints near a hold miss
# is what the hold margin of the flow's repair has to cover.
foreach name {HOLD_LIB_FILES HOLD_ODB HOLD_SDC HOLD_SPEF HOLD_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL missing setting: $name"
    exit 1
  }
}
foreach file [concat $::env(HOLD_LIB_FILES) $::env(HOLD_ODB) $::env(HOLD_SDC) $::env(HOLD_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}
foreach lib $::env(HOLD_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc endpoint_slacks {} {
  set result [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6} {
      dict set result [get_full_name $pin] $slack
    }
  }
  return $result
}

proc clock_arrivals {} {
  set result [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set result [get_full_name $pin] [get_property $pin arrival_min_rise]
  }
  return $result
}

# flow estimate, then extracted wires
set estimated [endpoint_slacks]
set estimated_clock [clock_arrivals]
read_spef $::env(HOLD_SPEF)
set extracted [endpoint_slacks]
set extracted_clock [clock_arrivals]

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# each end's extracted slack, for a comparison with sign-off's
if {[info exists ::env(HOLD_TSV)]} {
  set table [open $::env(HOLD_TSV) w]
  dict for {pin slack} $extracted {
    puts $table "$pin\t$slack"
  }
  close $table
}

set report [open $::env(HOLD_REPORT) w]
set misses {}
set near {}
set listed {}
set hidden 0
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} {
    continue
  }
  set miss [expr {[dict get $estimated $pin] - $slack}]
  lappend misses $miss
  if {$slack < 30.0} {
    lappend near $miss
    lappend listed [list $miss $slack $pin]
    if {[dict get $estimated $pin] >= 0 && $slack < 0} {
      incr hidden
    }
  }
}
if {![llength $misses] || ![llength $near]} {
  puts "FAIL no endpoints compared"
  exit 1
}
set clock_misses {}
dict for {pin arrival} $extracted_clock {
  if {[dict exists $estimated_clock $pin]} {
    lappend clock_misses [expr {[dict get $estimated_clock $pin] - $arrival}]
  }
}
foreach {label values} [list "all endpoints" $misses "endpoints under 30 ps" $near "register clock arrival" $clock_misses] {
  set line [format "%-24s %6d  median %6.1f  p90 %6.1f  p99 %6.1f  max %6.1f ps" $label [llength $values] \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] [percentile $values 1.0]]
  puts $line
  puts $report $line
}
set estimated_misses [llength [lmap slack [dict values $estimated] {expr {$slack < 0 ? 1 : [continue]}}]]
set extracted_misses [llength [lmap slack [dict values $extracted] {expr {$slack < 0 ? 1 : [continue]}}]]
set line "hold misses: $estimated_misses on the estimate, $extracted_misses on extraction, $hidden of them met on the estimate"
puts $line
puts $report $line
puts $report "largest misses near a hold miss (ps, miss and extracted slack):"
foreach entry [lrange [lsort -real -decreasing -index 0 $listed] 0 29] {
  puts $report [format "  %6.1f %6.1f  %s" {*}$entry]
}
close $report
