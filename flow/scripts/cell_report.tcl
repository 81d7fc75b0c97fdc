proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CELL_ODB CELL_CLOCK_PORTS CELL_REPORT} {
  if {![info exists ::env($name)]} {
    fail "missing setting: $name"
  }
}
if {![file exists $::env(CELL_ODB)]} {
  fail "missing input: $::env(CELL_ODB)"
}
read_db $::env(CELL_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# masters: area, clock pins, buffers and inverters
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [$master getName]
    set area($cell) [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set clocked($cell) 0
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked($cell) 1
      }
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        switch [$mterm getIoType] {
          INPUT {incr inputs}
          OUTPUT {incr outputs}
        }
      }
    }
    set buffer($cell) [expr {![$master isBlock] && !$clocked($cell) && $inputs == 1 && $outputs == 1}]
  }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock network, traced from the ports through buffers, inverters and clock gates
set pending {}
foreach port $::env(CELL_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  lappend pending [$bterm getNet]
}
array set clock_net {}
array set clock_cell {}
set sinks 0
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists clock_net([$net getName])]} {
    continue
  }
  set clock_net([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set gate [expr {[string match ICG* $cell] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {$buffer($cell) || $gate} {
      set clock_cell([$inst getName]) 1
      lappend pending {*}[output_nets $inst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
}

# cells by kind
set kinds {logic "scan flip-flops" "other sequential" "clock cells" "hold buffers" taps "port buffers"}
foreach kind [concat $kinds fill decap] {
  set count($kind) 0
  set kind_area($kind) 0.0
}
set macros {}
set holds {}
set clock_cells {}
set flavoured {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind "macro $cell"
    if {$kind ni $macros} {
      lappend macros $kind
      set count($kind) 0
      set kind_area($kind) 0.0
    }
  } elseif {[string match FILLER* $cell]} {
    set kind fill
  } elseif {[string match DECAP* $cell]} {
    set kind decap
  } elseif {[string match TAPCELL* $cell]} {
    set kind taps
  } elseif {[info exists clock_cell($name)]} {
    set kind "clock cells"
    lappend clock_cells $inst
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
    lappend holds $inst
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind "port buffers"
  } elseif {[string match SDF* $cell]} {
    set kind "scan flip-flops"
  } elseif {$clocked($cell)} {
    set kind "other sequential"
  } else {
    set kind logic
  }
  incr count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area($cell)}]
  if {$kind in $kinds && $kind ne "taps"} {
    lappend flavoured $cell
  }
}

if {$count(clock cells) == 0 || $sinks == 0} {
  fail "no clock network from $::env(CELL_CLOCK_PORTS): $count(clock cells) cells, $sinks clock pins"
}
if {$count(scan flip-flops) == 0} {
  fail "no scan flip-flops"
}

proc row {table args} {
  upvar 1 $table lines
  lappend lines [format "%-32s %10s %12s" {*}$args]
}

set lines {}
lappend lines "cells of [$block getName] ($::env(CELL_ODB))" ""
row lines kind cells area_um2
set total 0
set total_area 0.0
foreach kind $kinds {
  row lines $kind $count($kind) [format %.2f $kind_area($kind)]
  incr total $count($kind)
  set total_area [expr {$total_area + $kind_area($kind)}]
}
row lines "standard cells" $total [format %.2f $total_area]
foreach kind $macros {
  row lines $kind $count($kind) [format %.2f $kind_area($kind)]
}
row lines "fill (left out)" $count(fill) [format %.2f $kind_area(fill)]
row lines "decap (left out)" $count(decap) [format %.2f $kind_area(decap)]

# hold buffers by the endpoints that they reach
proc hold_classes {inst} {
  global reach clocked unclassified
  set name [$inst getName]
  if {[info exists reach($name)]} {
    return $reach($name)
  }
  set reach($name) {}
  set classes {}
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend classes functional
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match hold* [$load getName]] && ![$master isBlock]} {
        lappend classes {*}[hold_classes $load]
      } elseif {[$master isBlock]} {
        lappend classes [expr {[string match u_lane* [$load getName]] ? "lane" : "functional"}]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend classes scan
      } elseif {$clocked($cell) && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend classes functional
      } else {
        lappend classes other
        regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_(SL|L|R)$} $cell {} family
        if {[regexp {^(input|output)[0-9]+$} [$load getName]]} {
          set family "port buffer $family"
        }
        incr unclassified($family/$pin)
      }
    }
  }
  if {![llength $classes]} {
    lappend classes other
    incr unclassified(unloaded)
  }
  set reach($name) [lsort -unique $classes]
  return $reach($name)
}

set hold_kinds {scan functional lane other}
foreach kind $hold_kinds {
  set hold_count($kind) 0
  set hold_area($kind) 0.0
}
set mixed 0
set mixed_area 0.0
set repeats 0
array set unclassified {}
foreach inst $holds {
  set classes [hold_classes $inst]
  set cell [[$inst getMaster] getName]
  foreach kind $classes {
    incr hold_count($kind)
    set hold_area($kind) [expr {$hold_area($kind) + $area($cell)}]
  }
  if {[llength $classes] > 1} {
    incr mixed
    set mixed_area [expr {$mixed_area + $area($cell)}]
    incr repeats [expr {[llength $classes] - 1}]
  }
}

lappend lines "" "hold buffers by endpoint" ""
row lines class buffers area_um2
set class_sum 0
foreach kind $hold_kinds {
  row lines $kind $hold_count($kind) [format %.2f $hold_area($kind)]
  incr class_sum $hold_count($kind)
}
row lines "mixed (two or more classes)" $mixed [format %.2f $mixed_area]
row lines "hold buffers" $count(hold buffers) [format %.2f $kind_area(hold buffers)]
lappend lines "" "The class lines add up to $class_sum, which is the $count(hold buffers) hold buffers\
  plus $repeats second or later classes of the $mixed mixed buffers."
if {[array size unclassified]} {
  lappend lines "" [format "%-32s %10s" "other loads (cell/pin)" loads]
  foreach key [lsort [array names unclassified]] {
    lappend lines [format "%-32s %10d" $key $unclassified($key)]
  }
}

# threshold flavour
proc flavour_counts {cells} {
  set counts [dict create L 0 R 0 SL 0]
  foreach cell $cells {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
      fail "no threshold flavour in $cell"
    }
    dict incr counts $flavour
  }
  return $counts
}

set clock_masters {}
foreach inst $clock_cells {
  lappend clock_masters [[$inst getMaster] getName]
}
lappend lines "" "SLVT share (fill, decap and tap cells left out)" ""
lappend lines [format "%-32s %10s %10s %10s %10s %8s" set cells LVT RVT SLVT SLVT_%]
foreach {label cells} [list "all cells" $flavoured "clock cells" $clock_masters] {
  set counts [flavour_counts $cells]
  lappend lines [format "%-32s %10d %10d %10d %10d %8.2f" $label [llength $cells] [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / [llength $cells]}]]
}

# clock cells by origin and by master
foreach group {tree gates stages} {
  set group_count($group) 0
}
array set per_master {}
foreach inst $clock_cells {
  set cell [[$inst getMaster] getName]
  incr per_master($cell)
  if {[string match clkbuf_* [$inst getName]]} {
    incr group_count(tree)
  } elseif {[string match ICG* $cell]} {
    incr group_count(gates)
  } else {
    incr group_count(stages)
  }
}
lappend lines "" "clock cells by origin" ""
row lines origin cells ""
row lines "tree buffers (clkbuf_*)" $group_count(tree) ""
row lines "clock gates (ICG*)" $group_count(gates) ""
row lines "other clock stages" $group_count(stages) ""
lappend lines "" "clock cells by master" ""
row lines master cells area_um2
foreach cell [lsort [array names per_master]] {
  row lines $cell $per_master($cell) [format %.2f [expr {$per_master($cell) * $area($cell)}]]
}
lappend lines "" "clock ports traced: $::env(CELL_CLOCK_PORTS), [array size clock_net] clock nets, $sinks clock pins"

set report [open $::env(CELL_REPORT) w]
puts $report [join $lines \n]
close $report

# hold buffer limit of the release
if {[info exists ::env(CELL_HOLD_MAX)]} {
  if {$count(hold buffers) > $::env(CELL_HOLD_MAX)} {
    puts "FAIL hold buffers: $count(hold buffers), more than $::env(CELL_HOLD_MAX)"
    exit 1
  }
  puts "PASS hold buffers: $count(hold buffers), at most $::env(CELL_HOLD_MAX)"
}
