read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# ports that the reference leaves out
set dropped {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_DROP_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      lappend dropped $bterm
    }
  }
}
foreach bterm $dropped {
  odb::dbBTerm_destroy $bterm
}

write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_FILE)
