include $(dir $(DESIGN_CONFIG))config.mk

# lane layouts go into the top's GDS
export ADDITIONAL_GDS = $(LANE_GDS)

# clock tree
# The distribution to the lane pins and the register trees' leaves is built
# by flow/scripts/top_clock.tcl, and the tree builder makes the register
# trees below the leaves.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export CTS_MEMORY_MASTERS =
export SKIP_CTS_REPAIR_TIMING = 1
# The register trees' leaf clusters are held to 40 registers within 30 um:
# with the builder's default clusters, of up to 52 registers, the middle
# tree's leaf stage spread 13.3 / 10.8 ps on extracted wires against the
# builder's estimate of 4.7 / 5.3 ps (run record Saturated covariance bins,
# Clock check).
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -no_inverters -no_insertion_delay -max_skew 6 -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 30
# Hold is repaired without margin on the placement estimate after the tree,
# and again on extracted wires after detailed routing, with the margin that
# covers what the flow's extraction misses against sign-off.
export HOLD_SLACK_MARGIN = 0
export ROUTE_HOLD_MARGIN = 3
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_grt_prepare.tcl
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/scripts/top_fill_prepare.tcl
export MIN_CLK_ROUTING_LAYER = M6
# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
