# The constraints of one sign-off mode as plain SDC for the hand-off: the
# routed level with its parasitics at the slow corner, its propagated clock,
# and the project's constraints read under SIGNOFF_MODE, written back with
# every budget resolved to numbers and reference pins.
foreach lib $::env(MODE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MODE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MODE_SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUT)
