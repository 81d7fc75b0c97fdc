# port branch onto the main tree
# The port registers' branch is fed from the net of the main tree at which
# its own delay brings them to the mean arrival of all other registers at
# both corners. The branch is built from the same buffers as the main tree,
# so the two track between the corners.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc port_branch_arrivals {pin} {
  set result {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match value]} {
      error "port branch: no rising clock arrival at [get_full_name $pin] at $scene"
    }
    lappend result $value
  }
  return $result
}

proc port_branch_mean {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [port_branch_arrivals $pin] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

set block [ord::get_db_block]
set port_root [$block findInst clkbuf_ports_root]
set root_input [$port_root findITerm A]
set root_pin [get_pins clkbuf_ports_root/A]

set port_registers [dict create]
foreach name $::port_branch_registers {
  dict set port_registers $name 1
}
set port_pins {}
set main_pins {}
set index 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  if {[dict exists $port_registers [get_full_name $cell]]} {
    lappend port_pins $pin
  } elseif {[incr index] % 10 == 0} {
    lappend main_pins $pin
  }
}
lassign [port_branch_mean $main_pins] main_slow main_fast
lassign [port_branch_mean $port_pins] port_slow port_fast
lassign [port_branch_arrivals $root_pin] root_slow root_fast
set branch_slow [expr {$port_slow - $root_slow}]
set branch_fast [expr {$port_fast - $root_fast}]
puts [format "port branch: %d port registers, branch %.1f / %.1f ps, other registers %.1f / %.1f ps (slow / fast)" \
  [llength $port_pins] $branch_slow $branch_fast $main_slow $main_fast]

# taps of the main tree near the branch root, by what they would give
lassign [$port_root getLocation] root_x root_y
set units [$block getDbUnitsPerMicron]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_ports* $name] || [string match clkbuf_memory* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($units)}]
  if {$distance > 40} {
    continue
  }
  set output [lindex [lmap each [$inst getITerms] {expr {[$each isOutputSignal] ? $each : [continue]}}] 0]
  lassign [port_branch_arrivals [get_pins $name/[[$output getMTerm] getName]]] tap_slow tap_fast
  set error [expr {max(abs($tap_slow + $branch_slow - $main_slow), abs($tap_fast + $branch_fast - $main_fast))}]
  lappend candidates [list $error [$output getNet] $distance]
}
lappend candidates [list [expr {max(abs($root_slow + $branch_slow - $main_slow), abs($root_fast + $branch_fast - $main_fast))}] [$root_input getNet] 0]

# try the closest few on the placed wires
set best_error inf
set best_net [$root_input getNet]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
  lassign $candidate estimate net distance
  $root_input disconnect
  $root_input connect $net
  estimate_parasitics -placement
  lassign [port_branch_mean $port_pins] port_slow port_fast
  set error [expr {max(abs($port_slow - $main_slow), abs($port_fast - $main_fast))}]
  puts [format "port branch: from %s (%.0f um): port registers %.1f / %.1f ps, %.1f ps off" \
    [$net getName] $distance $port_slow $port_fast $error]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
}
$root_input disconnect
$root_input connect $best_net
estimate_parasitics -placement
puts [format "port branch: fed from %s, %.1f ps from the other registers" [$best_net getName] $best_error]

source $::env(PROJECT_DIR)/flow/scripts/cts_repair.tcl
