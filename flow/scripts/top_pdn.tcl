# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# clock islands in the row channel get rails too
source $::env(PROJECT_DIR)/flow/scripts/clock_islands.tcl
clock_island_rows 0

# rails and straps in the strip and channels, the mesh over the whole die
# straps of 1 um and wider need 1 um of space on M8 and M9
# M8 and M9 carry nothing else, and at 0.4 ohm a square, straps every 21.6 um
# left 4.3% of drop at the lanes' pins; every 5.4 um they cover 60% of the die
# The drop analysis puts a lane's current at the middle of each of its M6
# supply straps, so the M6 between that point and the next M7 strap carried
# most of the drop (1.6 of 2.5%) with M7 every 10.8 um. Every 3.6 um, M7
# takes 30% of its tracks, which the wires to the north lanes can spare.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 3.6 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7 are spread to 78 nm, and between M8 and M9 to
# 114 nm, because the stock arrays break the kit's via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: the M7 straps land on each lane's M6 supply straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells chest_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
