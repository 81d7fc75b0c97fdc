# clock islands closed until the tree
source $::env(PROJECT_DIR)/flow/scripts/clock_islands.tcl
clock_island_rows_remove
