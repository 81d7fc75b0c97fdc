# Buffering on the global routes took the long wires between the lanes and
# the strip for faults and cut them every 20 to 40 um, 12,600 buffers in all,
# which left the paths from the east lanes 200 ps late. The buffering from
# placement and the tree stays, and only timing is repaired here.
proc ::repair_design_helper {} {
  puts "global route: buffering from placement and the tree kept"
}

# The global routes put the distribution's arrivals 100 to 170 ps later
# than its extracted wires, so hold is not repaired on them. Hold is
# repaired after the tree on the placement estimate, which tracks the
# extracted clock, and after routing on extracted wires.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}

# Clock wires run on M6 and M7, the layers of the distribution's rule: on M4
# and M5 the strip's signal wires pushed the branches to the south lanes into
# detours that the branches to the north lanes, in the free row channel, did
# not take.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The distribution's nets, from the root to the lane pins and the register
# trees' leaves (the clkdist_ nets of one driver and at most two loads), are
# held to M6 and M7 in both routers: with the clock layers alone, the global
# route's guides still held M2 to M5 stretches of them, and the detailed
# router ran 78 um of lane 1's branch on M4, 20.5 ps late (run record
# Saturated covariance bins, Clock check).
source $::env(PNR_HOOKS)
set distribution_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clkdist_* [$net getName]] && [llength [$net getITerms]] <= 3} {
    lappend distribution_nets [$net getName]
  }
}
hold_net_layers $distribution_nets $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)
puts "global route: [llength $distribution_nets] distribution nets held to\
  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
