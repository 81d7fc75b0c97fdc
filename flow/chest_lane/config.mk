export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = chest_lane
export DESIGN_NICKNAME = chest_lane
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/chest_lane.sdc

# floorplan: outline, pins and macros come from the floorplan generator
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/lane_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/lane_pdn_done.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# placement
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
