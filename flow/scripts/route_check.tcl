foreach lib $::env(ROUTE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTE_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ROUTE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ROUTE_LAYERS_TCL)

# the route is kept with its overflow, so that the report shows where it lies
global_route -allow_congestion -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(ROUTE_CONGESTION_REPORT)

estimate_parasitics -global_routing
set report $::env(ROUTE_TIMING_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
