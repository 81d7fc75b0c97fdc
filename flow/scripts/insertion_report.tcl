# Clock insertion delays of the routed top at one corner, for the
# integration notes: the mean late arrival at the top's clk and axil_clk
# registers and at the eight lane clock pins, with the sign-off derates and
# without them, the clock network's power of the top's own cells, and the
# count of hold buffers. The lanes' own registers are in flat timing's
# summary. A missing input stops the report.
foreach name {INSERTION_LIB_FILES INSERTION_ODB INSERTION_SDC INSERTION_SPEF INSERTION_CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL missing setting: $name"
    exit 1
  }
}
foreach file [concat $::env(INSERTION_LIB_FILES) $::env(INSERTION_ODB) $::env(INSERTION_SDC) $::env(INSERTION_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL missing input: $file"
    exit 1
  }
}
foreach lib $::env(INSERTION_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INSERTION_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(INSERTION_SDC)
read_spef $::env(INSERTION_SPEF)
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    puts "FAIL no clock pins in a group"
    exit 1
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set top_regs {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![string match u_lane* [get_full_name $pin]]} {
    lappend top_regs $pin
  }
}
set axil_regs [all_registers -clock [get_clocks axil_clk] -edge_triggered -clock_pins]
set lane_pins [get_pins u_lane*/clk]
set corner $::env(INSERTION_CORNER)
puts [format "%s: %d top clk registers, %d axil_clk registers, %d lane clock pins" \
  $corner [llength $top_regs] [llength $axil_regs] [llength $lane_pins]]
puts [format "%s with derate: top clk registers %.1f ps, axil_clk registers %.1f ps, lane pins %.1f ps" \
  $corner [mean_arrival $top_regs] [mean_arrival $axil_regs] [mean_arrival $lane_pins]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts [format "%s without derate: top clk registers %.1f ps, axil_clk registers %.1f ps, lane pins %.1f ps" \
  $corner [mean_arrival $top_regs] [mean_arrival $axil_regs] [mean_arrival $lane_pins]]

sta::redirect_string_begin
report_power
set power [sta::redirect_string_end]
set found 0
foreach line [split $power \n] {
  if {[regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
    puts [format "%s clock network power of the top's cells: %.2f mW" $corner [expr {$total * 1e3}]]
    set found 1
  }
}
if {!$found} {
  puts "FAIL no clock group in the power report"
  exit 1
}
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}
puts "$corner hold buffers: $holds"
