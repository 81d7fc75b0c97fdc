# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock here and
# hung on the register tree once it is built.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(CTS_MEMORY_MASTERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend ::memory_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins held off the tree: [llength $::memory_clock_pins]"
