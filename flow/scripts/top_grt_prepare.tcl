# Buffering on the global routes took the long wires between the lanes and
# the strip for faults and cut them every 20 to 40 um, 12,600 buffers in all,
# which left the paths from the east lanes 200 ps late. The buffering from
# placement and the tree stays, and only timing is repaired here.
proc ::repair_design_helper {} {
  puts "global route: buffering from placement and the tree kept"
}
