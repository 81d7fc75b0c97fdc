# Commands of the place-and-route tool that OpenROAD lacks, behind procedures
# that the flow's scripts call. Another tool gives these procedures its own
# bodies; the flow's scripts stay as they are.

# hold_net_layers NETS MIN MAX: the global and detailed routers keep the nets
# on layers MIN to MAX, apart from the ways into their pins
proc hold_net_layers {nets min max} {
  if {![llength $nets]} {
    error "hold_net_layers: no nets given"
  }
  set_net_routing -layers $min-$max $nets
}
