foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set label "$::env(TIMING_CORNER) $::env(TIMING_MODE)"
set setup [worst_slack -max]
set hold [worst_slack -min]
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]

# worst paths through the cells that the change added
set pins {}
set block [ord::get_db_block]
foreach name [split [string trim [read [open $::env(TIMING_CELLS)]]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}
if {[llength $pins]} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    foreach path $paths {
      puts $report [format "%s: worst %s path through the change %.1f ps, to %s" $label $delay \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
puts [exec cat $::env(TIMING_REPORT)]
if {$setup < 0 || $hold < 0} {
  error "timing: $label misses"
}
