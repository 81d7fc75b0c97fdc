foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report

# covariance loop: bank read data and forward registers into the bank write data
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
if {[llength $banks]} {
  set reads [get_pins -of_objects $banks -filter "direction == output"]
  set writes {}
  foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if {[string match *wdata_in* [get_full_name $pin]]} {
      lappend writes $pin
    }
  }
  report_checks -through $reads -path_delay max -group_path_count 5 -digits 1 > $::env(TIMING_LOOP_REPORT)
  report_checks -to $writes -path_delay max -group_path_count 5 -digits 1 >> $::env(TIMING_LOOP_REPORT)
}
