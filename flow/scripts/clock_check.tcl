foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)
# a layout before routing has no SPEF, and its wires are estimated from the
# placement or from the global routes
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -[expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : "placement"}]
}
set_propagated_clock [all_clocks]

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set clock [get_clocks $::env(CLOCK_NAME)]
set centre_limit $::env(CLOCK_CENTRE_PS)
set offset_limit $::env(CLOCK_OFFSET_PS)
set block $::env(CLOCK_BLOCK)
set report [open $::env(CLOCK_REPORT) w]
set failed 0

proc figure {ok text} {
  set line "[expr {$ok ? {PASS} : {FAIL}}]  $::level $::corner: $text"
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failed
  }
}

proc note {text} {
  puts "$::level $::corner: $text"
  puts $::report "$::level $::corner: $text"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of the core clock, without memories and hardened blocks
set register_pins [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $block} {
    continue
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  dict set register_pins [get_full_name $pin] [arrival $pin]
}
if {![dict size $register_pins]} {
  error "no registers on clock $::env(CLOCK_NAME)"
}
set register_mean [mean [dict values $register_pins]]
note [format "%d registers, mean clock arrival %.1f ps, %.1f to %.1f ps" [dict size $register_pins] $register_mean \
  [tcl::mathfunc::min {*}[dict values $register_pins]] [tcl::mathfunc::max {*}[dict values $register_pins]]]

# registers of the core clock that a set of pins reaches or is reached from
proc port_registers {inputs outputs} {
  set found [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set name [get_full_name $clock_pin]
        if {[dict exists $::register_pins $name]} {
          dict set found $name [dict get $::register_pins $name]
        }
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[dict exists $::register_pins $name]} {
        dict set found $name [dict get $::register_pins $name]
      }
    }
  }
  return $found
}

set clock_ports {}
foreach each [all_clocks] {
  foreach source [get_property $each sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc data_ports {direction} {
  set ports {}
  foreach port [get_ports * -filter "direction == $direction"] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::env(CLOCK_SKIP_PORTS) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip && $name ni $::clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

set chip_registers [port_registers [data_ports input] [data_ports output]]
if {![dict size $chip_registers]} {
  error "no registers at the data ports"
}

if {$level eq "lane"} {
  # the lane's port registers against its own insertion delay
  set ports_mean [mean [dict values $chip_registers]]
  set insertion $ports_mean
  note [format "%d port registers, mean clock arrival %.1f ps" [dict size $chip_registers] $ports_mean]
  set centre [expr {$ports_mean - $register_mean}]
  figure [expr {abs($centre) <= $centre_limit}] [format \
    "port registers centred on the mean register arrival: %+.1f ps (within %g)" $centre $centre_limit]
  set worst 0.0
  set worst_pin ""
  dict for {name value} $chip_registers {
    if {abs($value - $insertion) > abs($worst)} {
      set worst [expr {$value - $insertion}]
      set worst_pin $name
    }
  }
  figure [expr {abs($worst) <= $offset_limit}] [format \
    "port registers within %g ps of their mean: worst %+.1f ps at %s" $offset_limit $worst $worst_pin]
  puts $report [format "insertion_ps %.3f" $insertion]
  puts $report [format "register_mean_ps %.3f" $register_mean]
} else {
  set insertion $::env(CLOCK_LANE_INSERTION_PS)
  set lanes [get_cells * -filter "ref_name == $block"]
  if {![llength $lanes]} {
    error "no instance of $block"
  }

  # clock pins of the lanes
  set pin_arrivals [dict create]
  foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/$::env(CLOCK_BLOCK_PIN)]
    dict set pin_arrivals [get_full_name $lane] [arrival $pin]
    note [format "%s/%s arrival %.1f ps" [get_full_name $lane] $::env(CLOCK_BLOCK_PIN) [arrival $pin]]
  }
  set order [lsort -real -stride 2 -index 1 $pin_arrivals]
  lassign [lrange $order 0 1] first earliest
  lassign [lrange $order end-1 end] last latest
  set pin_mean [mean [dict values $pin_arrivals]]
  figure [expr {$latest - $earliest <= $::env(CLOCK_PIN_SKEW_PS)}] [format \
    "%d lane clock pins within %.1f ps, %s %.1f ps to %s %.1f ps (at most %g)" \
    [llength $lanes] [expr {$latest - $earliest}] $first $earliest $last $latest $::env(CLOCK_PIN_SKEW_PS)]
  note [format "lane insertion %.1f ps, target %.1f ps" $insertion [expr {$pin_mean + $insertion}]]

  # registers that talk to each lane, against that lane's pin and insertion
  set port_pins $chip_registers
  set worst 0.0
  set worst_pin ""
  foreach lane $lanes {
    set name [get_full_name $lane]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $lane] {
      set pin_name [lindex [split [get_full_name $pin] /] end]
      set skip [expr {$pin_name eq $::env(CLOCK_BLOCK_PIN)}]
      foreach pattern $::env(CLOCK_SKIP_PORTS) {
        if {[string match $pattern $pin_name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    # the lane's outputs feed top registers and its inputs come from them
    set talking [port_registers $outputs $inputs]
    set port_pins [dict merge $port_pins $talking]
    set target [expr {[dict get $pin_arrivals $name] + $insertion}]
    set offsets {}
    dict for {pin value} $talking {
      set offset [expr {$value - $target}]
      lappend offsets $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin "$pin ($name)"
      }
    }
    if {![llength $offsets]} {
      error "no top register talks to $name"
    }
    note [format "%s: %d registers, offset %+.1f ps mean, %+.1f to %+.1f ps" $name [llength $offsets] \
      [mean $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  figure [expr {abs($worst) <= $offset_limit}] [format \
    "registers at the lanes within %g ps of lane pin plus insertion: worst %+.1f ps at %s" $offset_limit $worst $worst_pin]

  # registers at the chip's ports, and the mean of all port registers
  set target [expr {$pin_mean + $insertion}]
  set chip_offsets {}
  dict for {pin value} $chip_registers {
    lappend chip_offsets [expr {$value - $target}]
  }
  note [format "%d registers at the chip ports, offset %+.1f ps mean, %+.1f to %+.1f ps" [llength $chip_offsets] \
    [mean $chip_offsets] [tcl::mathfunc::min {*}$chip_offsets] [tcl::mathfunc::max {*}$chip_offsets]]
  set centre [expr {[mean [dict values $port_pins]] - $target}]
  figure [expr {abs($centre) <= $centre_limit}] [format \
    "%d port registers centred on lane pin plus insertion: mean offset %+.1f ps (within %g)" \
    [dict size $port_pins] $centre $centre_limit]
  note [format "all %d registers, mean offset %+.1f ps" [dict size $register_pins] [expr {$register_mean - $target}]]
}

close $report
exit [expr {$failed ? 1 : 0}]
