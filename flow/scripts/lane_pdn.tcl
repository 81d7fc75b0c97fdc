# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the supply pins are the M6 straps
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# pilot memories: the M5 straps cross their M4 supply bars
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid memories -layers {M4 M5}

# covariance banks
# A 6.08 um register file meets only one pair of the 5.4 um core straps, so
# its M4 bars are fed at one point. Straps of its own every 1.35 um feed them
# along their length.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.4
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
