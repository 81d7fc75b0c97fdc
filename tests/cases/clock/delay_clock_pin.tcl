foreach lib $::env(CASE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CASE_SDC)

# the clock pin to delay: a block pin, or the register behind an output port
if {[info exists ::env(CASE_PIN)]} {
  set target [get_pins $::env(CASE_PIN)]
} else {
  set target {}
  foreach pin [get_fanin -to [get_ports $::env(CASE_PORT)] -startpoints_only -flat] {
    if {[get_property $pin is_clock]} {
      set target $pin
    }
  }
}
if {[llength $target] != 1} {
  error "no single clock pin to delay"
}
set instance_name [get_full_name [get_cells -of_objects $target]]
set pin_name [lindex [split [get_full_name $target] /] end]

set block [ord::get_db_block]
set sink [[$block findInst $instance_name] findITerm $pin_name]
set master [[ord::get_db] findMaster $::env(CASE_BUFFER)]
set location [[$sink getInst] getLocation]
set net [$sink getNet]
$sink disconnect

# a chain of buffers between the clock net and the pin
for {set stage 0} {$stage < $::env(CASE_STAGES)} {incr stage} {
  set buffer [odb::dbInst_create $block $master case_delay_$stage]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$stage]
  [$buffer findITerm Y] connect $net
  foreach term [$buffer getITerms] {
    if {[[$term getMTerm] getSigType] eq "POWER"} {
      $term connect [$block findNet VDD]
    } elseif {[[$term getMTerm] getSigType] eq "GROUND"} {
      $term connect [$block findNet VSS]
    }
  }
}
$sink connect $net
puts "delayed [get_full_name $target] by $::env(CASE_STAGES) $::env(CASE_BUFFER)"

write_db $::env(CASE_OUT)
