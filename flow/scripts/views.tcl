# one corner a session, or the fast view takes the slow clock to output
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# the constraints with every test path, and no port drivers, since the
# drivers would count into every arc of the view
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
