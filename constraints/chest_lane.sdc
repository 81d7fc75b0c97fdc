set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set clock scan_clk
} else {
  create_clock -name clk -period 909 [get_ports clk]
  set clock clk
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
# the lane's views are written without drivers, which would count into
# every arc; the top's own cells drive the lane pins
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# A north lane's outputs drive 165 um of M7 over the south lane and up to
# 120 um more in the strip, with no room for a buffer on the way, about 45 fF.
set_load 45 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their delays and checks get 10%
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# port budgets
# the top takes 580 ps of every path across the lane edge, the tester 2 ns
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set outside_max 580
if {$mode eq "shift"} {
  set outside_max 2000
}

# dispatcher
set dispatch_inputs [get_ports {dsc_valid dsc_data[*] pil_valid pil_data[*]}]
set_input_delay {*}$outside -max $outside_max $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set_output_delay {*}$outside -max $outside_max [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# solver
set solver_inputs [get_ports {slv_grant slv_rd slv_rd_addr[*] slv_wr slv_wr_addr[*] slv_wr_data[*] slv_done}]
set solver_outputs [get_ports {slv_req slv_nsb[*] slv_cov[*]}]
set_input_delay {*}$outside -max $outside_max $solver_inputs
set_input_delay {*}$outside -min 0 $solver_inputs
set_output_delay {*}$outside -max $outside_max $solver_outputs
set_output_delay {*}$outside -min 0 $solver_outputs

# phase fit
set fit_inputs [get_ports {fit_wr fit_model[*]}]
set fit_outputs [get_ports {fit_sum[*] fit_present[*] fit_pos[*] fit_dwell[*]}]
set_input_delay {*}$outside -max $outside_max $fit_inputs
set_input_delay {*}$outside -min 0 $fit_inputs
set_output_delay {*}$outside -max $outside_max $fit_outputs
set_output_delay {*}$outside -min 0 $fit_outputs

# estimates
set_output_delay {*}$outside -max $outside_max [get_ports est_*]
set_output_delay {*}$outside -min 0 [get_ports est_*]

# reset copy from the top
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test controls in the flow
# scan_en and test_mode change only between shift and capture, at least one
# 10 ns tester cycle apart, so their paths get ten core cycles in the flow.
# The sign-off modes hold them constant instead.
if {$mode eq "flow"} {
  set_input_delay {*}$outside 0 $test_ports
  set_multicycle_path -setup 10 -from $test_ports
  set_multicycle_path -hold 9 -from $test_ports
}
