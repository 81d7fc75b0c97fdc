set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# slow corner, every threshold flavour, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEF_FILES)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# the fastest flavour is priced up, to keep it under a third of the cells
set_layout_estimate -figures {leak_price 0.3}

# registers stay as written, so that equivalence and scan find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options {-ignore_assertions}
foreach define $::env(RTL_DEFINES) {
  lappend options -define $define
}
foreach module $::env(RTL_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $::env(DESIGN_NAME) {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $results/stages

# results
write_netlist $results/1_2_yosys.v
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc
write_register_record $results/registers.tsv
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
