# The base's synthesized netlist with the patch of the ECO: the netlist of the
# changed revision before layout, in the base's encoding of every unit that
# the patch keeps.
foreach lib $::env(ECO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(ECO_LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_PATCH)

if {[llength $eco_flops] || [llength $eco_removed]} {
  error "eco netlist: the patch adds or removes registers, which this netlist does not take"
}

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc patch_net {reference} {
  lassign $reference kind name pin
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  if {$kind eq "pin"} {
    if {![dict exists $::by_name $name]} {
      error "eco netlist: no instance $name in the base netlist"
    }
    set net [[[dict get $::by_name $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco netlist: $name/$pin is not connected"
    }
    return $net
  }
  return [[$::block findBTerm $name] getNet]
}

# gates
set serial 0
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_[incr serial]"]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# changed endpoints
foreach rewire $eco_rewires {
  lassign $rewire target source
  lassign $target kind name pin
  set net [patch_net $source]
  if {$kind eq "pin"} {
    set iterm [[dict get $by_name $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
}
puts "eco netlist: [llength $eco_cells] gates added, [llength $eco_rewires] endpoints rewired"
write_verilog $::env(ECO_OUT_NETLIST)
