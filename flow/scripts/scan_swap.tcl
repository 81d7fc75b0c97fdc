set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size flavour]} {
    continue
  }
  # synchronizer stages keep their plain flip-flops
  if {[string match *sync_stage* $name]} {
    continue
  }
  set twin_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin_master eq "NULL"} {
    error "no scan flip-flop for [[$inst getMaster] getName]"
  }
  set twin [odb::dbInst_create $block $twin_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  # the scan input is joined when the chains are stitched
  [$twin findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
