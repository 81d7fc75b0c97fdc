set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# axil_clk is divided from clk outside and rises with every second edge of
# clk, so the two are timed together and need no exception
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
  set core_clock scan_clk
  set axil_clock scan_clk
} else {
  create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
  create_clock -name axil_clk -period 1818 -waveform {0 909} [get_ports axil_clk]
  set core_clock clk
  set axil_clock axil_clk
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en and test_mode hold one value in each sign-off mode. The flow leaves
# them free, so that repair sees shift and capture paths alike.
set test_ports [get_ports {scan_en test_mode}]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# the hand-off views are written without drivers, which would count into
# every arc
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories inside the lanes have a typical view only; only flat timing of
# both levels sees them
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
  set_timing_derate -late -cell_check 1.10 $memories
}

# asynchronous resets
# rst_n and axil_rst_n reach only the reset synchronizers, whose two stages
# retime the release, so the wire gets a bound instead of a budget and removal
# is not checked
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set axil_outside [at_mean_arrival $axil_clock]

# pilots and descriptors
if {$mode ne "shift"} {
  set_input_delay {*}$core_outside -max 360 [get_ports {pil_valid pil_data[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {pil_valid pil_data[*]}]
  set_input_delay {*}$core_outside -max 410 [get_ports {dsc_valid dsc_data[*]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {dsc_valid dsc_data[*]}]
  set_output_delay {*}$core_outside -max 340 [get_ports {pil_ready dsc_ready}]
  set_output_delay {*}$core_outside -min 0 [get_ports {pil_ready dsc_ready}]
}

# estimates
if {$mode ne "shift"} {
  set_output_delay {*}$core_outside -max 340 [get_ports {est_valid[*] est_data[*]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {est_valid[*] est_data[*]}]
}

# axi4-lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
if {$mode ne "shift"} {
  set_input_delay {*}$axil_outside -max 900 $axil_inputs
  set_input_delay {*}$axil_outside -min 0 $axil_inputs
  set_output_delay {*}$axil_outside -max 900 $axil_outputs
  set_output_delay {*}$axil_outside -min 0 $axil_outputs
}

# In shift mode one tester clock reaches both clock ports, and the outputs
# count from the core registers' mean arrival, which lies later than the
# axil_clk registers'. The flow repairs their hold against that reference
# too.
if {$mode eq "flow"} {
  set_output_delay {*}$core_outside -min 0 -add_delay $axil_outputs
}

# scan
set scan_max 300
if {$mode eq "shift"} {
  set scan_max 2000
}
set_input_delay {*}$core_outside -max $scan_max [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# test controls in the flow
# scan_en and test_mode change only between shift and capture, at least one
# 10 ns tester cycle apart, so their paths get ten cycles of the capturing
# clock in the flow. The hold edge counts in that clock too, or it lands nine
# core cycles late at the axil_clk registers. The sign-off modes hold the
# controls constant instead.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside 0 $test_ports
  set_multicycle_path -setup 10 -from $test_ports
  set_multicycle_path -hold -end 9 -from $test_ports
}

# functional ports while shifting
# the tester holds them still, and they get the shift budget so that no
# register input is left unconstrained
if {$mode eq "shift"} {
  set shift_inputs [concat [get_ports {pil_valid pil_data[*] dsc_valid dsc_data[*]}] $axil_inputs]
  set shift_outputs [concat [get_ports {pil_ready dsc_ready est_valid[*] est_data[*]}] $axil_outputs]
  set_input_delay {*}$core_outside -max 2000 $shift_inputs
  set_input_delay {*}$core_outside -min 0 $shift_inputs
  set_output_delay {*}$core_outside -max 2000 $shift_outputs
  set_output_delay {*}$core_outside -min 0 $shift_outputs
}
