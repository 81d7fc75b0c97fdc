# clock islands open to the tree
source $::env(PROJECT_DIR)/flow/scripts/clock_islands.tcl
clock_island_rows 1
global_connect

# the distribution is built and fixed; the tree builder makes the register
# trees below its leaves
source $::env(PROJECT_DIR)/flow/scripts/top_clock.tcl
distribution::build
distribution::fix
set tree_nets [lmap net $distribution::trees {$net getName}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"

source $::env(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
