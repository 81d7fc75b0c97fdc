# clock islands open to the tree
source $::env(PROJECT_DIR)/flow/scripts/clock_islands.tcl
clock_island_rows 1
global_connect

# separate trees for the lane pins and the top's registers
source $::env(PROJECT_DIR)/flow/scripts/top_clock.tcl
top_clock_roots
set axil_net [[[ord::get_db_block] findBTerm axil_clk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {clk_lanes clk_registers [$axil_net getName]}"

source $::env(PROJECT_DIR)/flow/scripts/cts_prepare.tcl
