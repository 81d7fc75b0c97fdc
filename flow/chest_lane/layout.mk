include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
# The port registers get a branch of their own (flow/scripts/lane_cts_prepare.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/lane_cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export CTS_MEMORY_MASTERS = fakeram_256x128 fakeregfile_32x46
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -no_inverters -max_skew 25
# Hold is repaired without margin on the estimated wires, and again on the
# extracted ones after detailed routing (flow/scripts/route_hold_repair.tcl).
export HOLD_SLACK_MARGIN = 0
# With no setup margin the routed lane of release 1.2 met setup by 6 ps in
# the flow, against 19 ps in release 1.1; 10 ps gave 26 ps.
export SETUP_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/scripts/route_hold_repair.tcl
export ROUTE_HOLD_MARGIN = 3
# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
