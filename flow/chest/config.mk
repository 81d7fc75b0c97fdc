export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = chest
export DESIGN_NICKNAME = chest
export PLATFORM = asap7

# libraries; the lane views come from the lane's own flow
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LANE_VIEWS)/chest_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/chest_lane_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/chest_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/chest_lane_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/chest.sdc

# floorplan: outline, pins and lane places come from the floorplan generator
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn_done.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_fence.tcl

# clock distribution: the nodes in the vertical channels sit this far below
# the midpoint between the south and the north lane pins, because the
# branches to the south lanes run through the strip, whose wires add about
# 5 fF over 87 um, and those to the north lanes through the empty row channel
# (specification, Clock structure)
export CLOCK_NODE_SHIFT = 20

# placement
export SCAN_CHAINS = 8
export SCAN_CLOCK_ORDER = axil_clk clk
export SCAN_LANE_MASTER = chest_lane
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_DENSITY = 0.60
# Buffering is done once, after placement (top_grt_prepare.tcl), so it keeps
# a fifth of the slew limit in hand for what the routed wires add: one strip
# wire of 170 um read 0.346 ns against 0.32 ns at sign-off without it.
export SLEW_MARGIN = 20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export TNS_END_PERCENT = 100

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/upper_layer_rc.tcl
