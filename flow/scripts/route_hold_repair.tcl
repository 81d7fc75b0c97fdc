# hold on extracted wires
# Before routing, hold is repaired on estimated wires without margin. The
# estimate misses the routed wires by up to tens of picoseconds at single
# endpoints, so the endpoints that extraction shows short of the margin get
# their buffers here, at both corners, and only the nets that change are
# routed again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# the clock cells keep their places, so that no arrival moves
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# A buffer is sized on the estimate of its new nets, so each pass is
# extracted again, up to three passes. Setup is guarded by the repair.
set before [hold_buffer_count]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
for {set pass 1} {$pass <= 3} {incr pass} {
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  if {[sta::worst_slack -min] >= $::env(ROUTE_HOLD_MARGIN)} {
    break
  }
  set count [hold_buffer_count]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only -verbose
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "hold on extracted wires, pass $pass: [expr {[hold_buffer_count] - $count}] buffers added"
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "hold on extracted wires: [expr {[hold_buffer_count] - $before}] buffers added, [hold_buffer_count] in all"
