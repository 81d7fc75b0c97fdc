source $::env(PROJECT_DIR)/flow/scripts/cts_prepare.tcl

# port registers
# The top's budgets count from the mean clock arrival at the lane's port
# registers. Spread over the whole lane tree they arrived up to 14 ps from
# their mean, so they get a branch of their own under one root buffer, which
# is hung on the main tree once both are built (lane_cts_repair.tcl).
set ::lane_skip_ports {scan_en test_mode scan_in* scan_out*}
set ::lane_clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

proc lane_data_ports {direction} {
  set ports {}
  foreach port [get_ports * -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {$name in $::lane_clock_ports} {
      continue
    }
    set skip 0
    foreach pattern $::lane_skip_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend ports $port
    }
  }
  return $ports
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set port_registers [dict create]
foreach pin [get_fanout -from [lane_data_ports input] -endpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    continue
  }
  dict set port_registers [get_full_name $cell] $cell
}
foreach pin [get_fanin -to [lane_data_ports output] -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    continue
  }
  dict set port_registers [get_full_name $cell] $cell
}

set port_net [odb::dbNet_create $block clk_ports]
$port_net setSigType CLOCK
set sum_x 0.0
set sum_y 0.0
set moved 0
set ::port_branch_registers {}
dict for {name cell} $port_registers {
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $port_net
    lappend ::port_branch_registers $name
    incr moved
  }
}
if {!$moved} {
  error "no port registers on the clock port's net"
}

set port_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_ports_root]
[$port_root findITerm A] connect $clock_net
[$port_root findITerm Y] connect $port_net
$port_root setLocation [expr {round($sum_x / $moved)}] [expr {round($sum_y / $moved)}]
$port_root setPlacementStatus PLACED
puts "port registers on a branch of their own: $moved of [dict size $port_registers]"
