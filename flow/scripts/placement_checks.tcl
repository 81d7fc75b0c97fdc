foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set faults {}

# constraints that match nothing only warn, so any warning fails here
with_output_to_variable sdc_messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all {\[WARNING } $sdc_messages]
if {$sdc_warnings} {
  lappend faults "$sdc_warnings warnings while reading the constraints in mode $::env(CHECK_MODE)"
}

# every endpoint constrained, every clock defined
with_output_to_variable setup_report {
  check_setup -verbose
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend faults "check_setup in mode $::env(CHECK_MODE)"
}

# legal places, macros included
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] outside the die"
  }
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] not fixed"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid of $net: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT $fault"
  }
  exit 1
}
puts "placement checks passed in mode $::env(CHECK_MODE)"
