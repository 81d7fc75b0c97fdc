NUM_CORES ?= 4
BUILD ?= build
PYTHON_EXE ?= python3

include tools/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
STAGE := python3 scripts/stage.py --build $(abspath $(BUILD))

# libraries
FLAVOURS := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_32x46.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_32x46.lef

# DFFHQx4 and DFFLQx4 have no scan twin. Synthesis also leaves scan flops,
# clock gates and latches to the scan step and the RTL.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF* ICG* DHL* DLL*

# sources
RTL_FILES := $(wildcard rtl/chest_pkg.sv) $(sort $(filter-out rtl/chest_pkg.sv,$(wildcard rtl/*.sv)))
LANE_RTL ?= $(RTL_FILES)
LANE_DEFINES ?=
TOP_RTL ?= $(RTL_FILES)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# lane
LANE := $(abspath $(BUILD))/chest_lane
LANE_RESULTS := $(LANE)/results/asap7/chest_lane/base
LANE_REPORTS := $(LANE)/reports/asap7/chest_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest_lane/config.mk WORK_HOME=$(LANE) FLOORPLAN_DIR=$(LANE)/floorplan
LANE_FLOW_FILES := flow/chest_lane/config.mk flow/scripts/lane_pdn.tcl flow/scripts/lane_pdn_done.tcl \
  flow/scripts/scan_swap.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl

.PHONY: synth-lane floorplan-lane global-place-lane place-lane timing-lane
synth-lane:
	$(STAGE) --stamp $(LANE)/stamps/synth \
	  $(addprefix --input ,$(LANE_RTL) constraints/chest_lane.sdc $(SYNTH_SCRIPT)) \
	  --setting '$(SYNTH)' \
	  --setting '$(SYNTH_DONT_USE)' --setting '$(LANE_DEFINES)' -- \
	  env DESIGN_NAME=chest_lane RTL_FILES='$(LANE_RTL)' RTL_DEFINES='$(LANE_DEFINES)' RTL_BLACKBOXES= \
	  SDC_FILE=constraints/chest_lane.sdc RESULTS_DIR=$(LANE_RESULTS) REPORTS_DIR=$(LANE_REPORTS) \
	  NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	  TECH_LEF=$(TECH_LEF) SYNTH_LEF_FILES='$(CELL_LEFS) $(MACRO_LEFS)' $(SYNTH)

floorplan-lane: synth-lane
	$(STAGE) --stamp $(LANE)/stamps/floorplan \
	  $(addprefix --input ,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc flow/floorplan $(LANE_FLOW_FILES)) -- \
	  sh -c "python3 flow/floorplan/lane_floorplan.py --netlist $(LANE_RESULTS)/1_2_yosys.v \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) ) --out $(LANE)/floorplan && \
	    $(LANE_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	      do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	    DEF_BASE=$(LANE_RESULTS)/2_floorplan $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

global-place-lane: floorplan-lane
	$(STAGE) --stamp $(LANE)/stamps/global_place \
	  $(addprefix --input ,$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_FLOW_FILES)) -- \
	  sh -c "$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	    DEF_BASE=$(LANE_RESULTS)/3_3_place_gp $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

place-lane: global-place-lane
	$(STAGE) --stamp $(LANE)/stamps/place \
	  $(addprefix --input ,$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_FLOW_FILES)) -- \
	  sh -c "$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    DEF_BASE=$(LANE_RESULTS)/3_place $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

timing-lane: place-lane
	TIMING_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' TIMING_ODB=$(LANE_RESULTS)/3_place.odb \
	  TIMING_SDC=constraints/chest_lane.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  TIMING_REPORT=$(LANE_REPORTS)/placed_timing.rpt TIMING_LOOP_REPORT=$(LANE_REPORTS)/placed_loop.rpt \
	  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/placed_timing.tcl

# lane views for the top, one corner a session, from the routed lane with its
# extracted wires and propagated clock
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS := $(LANE)/abstract
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
LANE_VIEW_ROUTED := $(filter 6_%,$(LANE_VIEW_STAGE))
LANE_VIEW_RUN = VIEW_ODB=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb VIEW_SDC=constraints/chest_lane.sdc \
  VIEW_DIR=$(LANE_VIEWS) VIEW_PROPAGATED=$(if $(filter 3_%,$(LANE_VIEW_STAGE)),0,1) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(if $(LANE_VIEW_ROUTED),VIEW_SPEF=$(LANE_RESULTS)/6_final.spef)
# The lanes' internal insertion delay for the top's tree: the mean clock
# arrival at the lane's port registers, with the views' constraints, which
# leave the driver of the clock port to the top. The session also judges the
# lane's own port registers; only its insertion figure is taken here.
LANE_INSERTION_SPEF := $(if $(LANE_VIEW_ROUTED),$(LANE_RESULTS)/6_final.spef)
LANE_INSERTION_RUN = SDC_FOR_VIEWS=1 $(call CLOCK_SESSION,lane,$(1),$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb,$(LANE_INSERTION_SPEF),constraints/chest_lane.sdc,$(2),$(LANE_VIEWS)/chest_lane_insertion_$(1).txt)
LANE_INSERTION = { $(call LANE_INSERTION_RUN,$(1),$(2)) > $(LANE_VIEWS)/chest_lane_insertion_$(1).log 2>&1; \
  grep '^insertion_ps' $(LANE_VIEWS)/chest_lane_insertion_$(1).txt; }
LANE_INSERTION_FILES := $(LANE_VIEWS)/chest_lane_insertion_slow.txt $(LANE_VIEWS)/chest_lane_insertion_fast.txt
.PHONY: views-lane
views-lane: $(if $(LANE_VIEW_ROUTED),final-lane,place-lane)
	$(STAGE) --stamp $(LANE)/stamps/views \
	  $(addprefix --input ,$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb constraints/chest_lane.sdc flow/scripts/views.tcl) \
	  $(if $(LANE_VIEW_ROUTED),--input $(LANE_RESULTS)/6_final.spef) --input flow/scripts/clock_check.tcl \
	  --setting '$(LANE_VIEW_STAGE) slow fast typical' -- \
	  sh -c "mkdir -p $(LANE_VIEWS) && \
	    $(LANE_VIEW_RUN) VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl && \
	    $(LANE_VIEW_RUN) VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(MACRO_LIBS)' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl && \
	    $(LANE_VIEW_RUN) VIEW_CORNER=typical VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl && \
	    $(call LANE_INSERTION,slow,$(SLOW_LANE_LIBS)) && $(call LANE_INSERTION,fast,$(FAST_LANE_LIBS))"

# top
TOP := $(abspath $(BUILD))/chest
TOP_RESULTS := $(TOP)/results/asap7/chest/base
TOP_REPORTS := $(TOP)/reports/asap7/chest/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest/config.mk WORK_HOME=$(TOP) FLOORPLAN_DIR=$(TOP)/floorplan \
  LANE_VIEWS=$(LANE_VIEWS)
TOP_FLOW_FILES := flow/chest/config.mk flow/scripts/top_pdn.tcl flow/scripts/top_pdn_done.tcl \
  flow/scripts/clock_islands.tcl flow/scripts/top_fence.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl
LANE_VIEW_FILES := $(LANE_VIEWS)/chest_lane.lef $(LANE_VIEWS)/chest_lane_slow.lib $(LANE_VIEWS)/chest_lane_fast.lib

.PHONY: synth-top floorplan-top global-place-top place-top
synth-top: views-lane
	$(STAGE) --stamp $(TOP)/stamps/synth \
	  $(addprefix --input ,$(TOP_RTL) constraints/chest.sdc $(SYNTH_SCRIPT) $(LANE_VIEW_FILES)) \
	  --setting '$(SYNTH)' \
	  --setting '$(SYNTH_DONT_USE)' -- \
	  env DESIGN_NAME=chest RTL_FILES='$(TOP_RTL)' RTL_DEFINES= RTL_BLACKBOXES=chest_lane \
	  SDC_FILE=constraints/chest.sdc RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
	  NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_LIB_FILES='$(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib' \
	  TECH_LEF=$(TECH_LEF) SYNTH_LEF_FILES='$(CELL_LEFS) $(LANE_VIEWS)/chest_lane.lef' $(SYNTH)

floorplan-top: synth-top
	$(STAGE) --stamp $(TOP)/stamps/floorplan \
	  $(addprefix --input ,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc flow/floorplan $(TOP_FLOW_FILES) $(LANE_VIEW_FILES)) -- \
	  sh -c "python3 flow/floorplan/top_floorplan.py --netlist $(TOP_RESULTS)/1_2_yosys.v \
	    --lane-lef $(LANE_VIEWS)/chest_lane.lef --out $(TOP)/floorplan && \
	    $(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	      do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	    DEF_BASE=$(TOP_RESULTS)/2_floorplan $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

global-place-top: floorplan-top
	$(STAGE) --stamp $(TOP)/stamps/global_place \
	  $(addprefix --input ,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW_FILES)) -- \
	  sh -c "$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	    DEF_BASE=$(TOP_RESULTS)/3_3_place_gp $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

place-top: global-place-top
	$(STAGE) --stamp $(TOP)/stamps/place \
	  $(addprefix --input ,$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_FILES)) -- \
	  sh -c "$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    DEF_BASE=$(TOP_RESULTS)/3_place $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_def.tcl"

.PHONY: timing-top
timing-top: place-top
	TIMING_LIB_FILES='$(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib' TIMING_ODB=$(TOP_RESULTS)/3_place.odb \
	  TIMING_SDC=constraints/chest.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_REPORT=$(TOP_REPORTS)/placed_timing.rpt \
	  TIMING_LOOP_REPORT=$(TOP_REPORTS)/placed_loop.rpt \
	  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/placed_timing.tcl

# global route of the placed top, kept with its overflow for the congestion report
.PHONY: route-check-top
route-check-top: place-top
	ROUTE_LIB_FILES='$(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib' ROUTE_ODB=$(TOP_RESULTS)/3_place.odb \
	  ROUTE_SDC=constraints/chest.sdc ROUTE_LAYERS_TCL=$(PLATFORM_DIR)/fastroute.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  ROUTE_CONGESTION_REPORT=$(TOP_REPORTS)/placed_congestion.rpt ROUTE_TIMING_REPORT=$(TOP_REPORTS)/placed_route_timing.rpt \
	  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/route_check.tcl

# constraints, macros and supplies of the placed lane in both sign-off modes
.PHONY: check-placement-lane
check-placement-lane: place-lane
	for mode in func shift; do \
	  CHECK_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_MODE=$$mode \
	    CHECK_SDC=constraints/chest_lane.sdc $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) \
	    flow/scripts/placement_checks.tcl || exit 1; \
	done

# floorplan and scan targets
CHECK_LEFS := $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-case
check-floorplan-lane: place-lane
	python3 scripts/check_floorplan.py --def $(LANE_RESULTS)/3_place.def --plan $(LANE)/floorplan/floorplan.json \
	  --config flow/chest_lane/config.mk $(CHECK_LEFS)

check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --def $(TOP_RESULTS)/3_place.def --plan $(TOP)/floorplan/floorplan.json \
	  --config flow/chest/config.mk $(addprefix --lef ,$(CELL_LEFS) $(LANE_VIEWS)/chest_lane.lef)

# a floorplan with known faults, which the check must refuse
FLOORPLAN_CASE := tests/cases/floorplan_bad
check-floorplan-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/chest_lane.def --plan $(FLOORPLAN_CASE)/floorplan.json \
	    --config $(FLOORPLAN_CASE)/config.mk $(CHECK_LEFS) > $(BUILD)/floorplan_case.out; then \
	  echo "the floorplan check passed a floorplan with known faults"; exit 1; \
	fi
	@grep MISS $(BUILD)/floorplan_case.out
	@for fault in "keep-out" "g_sram\[1\]" "south edge" "routes M2 to M6" "has scan" "chain 3"; do \
	  grep -q "MISS.*$$fault" $(BUILD)/floorplan_case.out || { echo "the check missed: $$fault"; exit 1; }; \
	done
	@echo "floorplan check refused the faulty case"

# pictures of the placed levels
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/picture.tcl
.PHONY: picture-lane picture-top
picture-lane: place-lane
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' PICTURE_DEF=$(LANE_RESULTS)/3_place.def \
	  PICTURE_IMAGE=$(LANE_REPORTS)/placed.png $(PICTURE)

# the stock picture draws no cells at the top's size, so the top is drawn from its DEF
picture-top: place-top
	$(PYTHON_EXE) flow/floorplan/placement_picture.py --def $(TOP_RESULTS)/3_place.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(LANE_VIEWS)/chest_lane.lef) --block chest_lane --width 1200 \
	  --out doc/images/top_placed.png

# lane clock tree, routing and finish
LANE_LAYOUT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest_lane/layout.mk WORK_HOME=$(LANE) FLOORPLAN_DIR=$(LANE)/floorplan
LANE_LAYOUT_FILES := $(LANE_FLOW_FILES) flow/chest_lane/layout.mk constraints/chest_lane.sdc
LANE_LOGS := $(LANE)/logs/asap7/chest_lane/base
# the platform's layer adjustment for global routing
ROUTE_ADJUSTMENT := 0.25
ROUTE_SETUP_FLOOR ?= -30
ROUTE_HOLD_FLOOR ?= -5
# The top's first pass goes on to GDS and sign-off with the long paths
# between the lanes and the strip still open (runs/top_first_route.rst).
TOP_ROUTE_SETUP_FLOOR ?= -150
# The top's hold is not repaired on the global routes, whose clock estimate
# is 100 to 170 ps slow, and only a far miss there stops the run.
TOP_ROUTE_HOLD_FLOOR ?= -50

.PHONY: cts-lane route-lane final-lane
cts-lane: place-lane
	$(STAGE) --stamp $(LANE)/stamps/cts \
	  $(addprefix --input ,$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(LANE_LAYOUT_FILES) \
	    flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/lane_cts_prepare.tcl \
	    flow/scripts/lane_cts_repair.tcl flow/scripts/scan_restitch.tcl) -- \
	  sh -c "$(LANE_LAYOUT_ORFS) do-4_1_cts do-4_cts"

# detailed routing starts only from a global route without overflow and
# with timing close to met
route-lane: cts-lane
	$(STAGE) --stamp $(LANE)/stamps/route \
	  $(addprefix --input ,$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_LAYOUT_FILES) \
	    flow/scripts/route_gate.py) \
	  --setting '$(ROUTE_ADJUSTMENT) $(ROUTE_SETUP_FLOOR) $(ROUTE_HOLD_FLOOR)' -- \
	  sh -c "$(LANE_LAYOUT_ORFS) do-5_1_grt && \
	    python3 flow/scripts/route_gate.py --metrics $(LANE_LOGS)/5_1_grt.json \
	      --congestion $(LANE_REPORTS)/congestion_post_recover_power.rpt \
	      --adjustment $(ROUTE_ADJUSTMENT) --setup-floor $(ROUTE_SETUP_FLOOR) \
	      --hold-floor $(ROUTE_HOLD_FLOOR) && \
	    $(LANE_LAYOUT_ORFS) do-5_2_route"

final-lane: route-lane
	$(STAGE) --stamp $(LANE)/stamps/final \
	  $(addprefix --input ,$(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_LAYOUT_FILES) \
	    flow/scripts/route_hold_repair.tcl) -- \
	  sh -c "$(LANE_LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds"

# top clock tree, routing and finish, with the lanes' layouts merged
TOP_LAYOUT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest/layout.mk WORK_HOME=$(TOP) \
  FLOORPLAN_DIR=$(TOP)/floorplan LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_RESULTS)/6_final.gds
TOP_LAYOUT_FILES := $(TOP_FLOW_FILES) flow/chest/layout.mk constraints/chest.sdc $(LANE_VIEW_FILES)
TOP_LOGS := $(TOP)/logs/asap7/chest/base

.PHONY: cts-top route-top final-top
cts-top: place-top
	$(STAGE) --stamp $(TOP)/stamps/cts \
	  $(addprefix --input ,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_LAYOUT_FILES) \
	    flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl flow/scripts/top_cts_prepare.tcl \
	    flow/scripts/top_cts_repair.tcl flow/scripts/top_clock.tcl flow/scripts/scan_restitch.tcl \
	    $(LANE_INSERTION_FILES)) -- \
	  sh -c "$(TOP_LAYOUT_ORFS) do-4_1_cts do-4_cts"

route-top: cts-top
	$(STAGE) --stamp $(TOP)/stamps/route \
	  $(addprefix --input ,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_LAYOUT_FILES) \
	    flow/scripts/route_gate.py flow/scripts/top_grt_prepare.tcl $(PNR_HOOKS)) \
	  --setting '$(ROUTE_ADJUSTMENT) $(TOP_ROUTE_SETUP_FLOOR) $(TOP_ROUTE_HOLD_FLOOR)' -- \
	  sh -c "$(TOP_LAYOUT_ORFS) do-5_1_grt && \
	    python3 flow/scripts/route_gate.py --metrics $(TOP_LOGS)/5_1_grt.json \
	      --congestion $(TOP_REPORTS)/congestion_post_recover_power.rpt \
	      --adjustment $(ROUTE_ADJUSTMENT) --setup-floor $(TOP_ROUTE_SETUP_FLOOR) \
	      --hold-floor $(TOP_ROUTE_HOLD_FLOOR) && \
	    $(TOP_LAYOUT_ORFS) do-5_2_route"

final-top: route-top
	$(STAGE) --stamp $(TOP)/stamps/final \
	  $(addprefix --input ,$(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_LAYOUT_FILES) \
	    $(LANE_RESULTS)/6_final.gds flow/scripts/upper_layer_rc.tcl flow/scripts/top_fill_prepare.tcl \
	    flow/scripts/top_clock.tcl flow/scripts/top_clock_balance.tcl flow/scripts/route_hold_repair.tcl \
	    $(LANE_INSERTION_FILES)) -- \
	  sh -c "$(TOP_LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds"

# top views, one corner a session, from the routed top
TOP_VIEWS := $(TOP)/abstract
TOP_VIEW_RUN = VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/chest.sdc VIEW_DIR=$(TOP_VIEWS) \
  VIEW_PROPAGATED=1 VIEW_SPEF=$(TOP_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: views-top
views-top: final-top
	$(STAGE) --stamp $(TOP)/stamps/views \
	  $(addprefix --input ,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef constraints/chest.sdc \
	    flow/scripts/views.tcl $(LANE_VIEWS)/chest_lane_typical.lib $(LANE_VIEW_FILES)) -- \
	  sh -c "mkdir -p $(TOP_VIEWS) && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(LANE_VIEWS)/chest_lane_fast.lib' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl && \
	    $(TOP_VIEW_RUN) VIEW_CORNER=typical VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(LANE_VIEWS)/chest_lane_typical.lib' \
	      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/views.tcl"

# hand-off views of both levels of each revision: GDS, LEF, Liberty for each
# corner, netlist, SPEF, and the constraints of each sign-off mode written
# out with their budgets resolved on the routed level
HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_MODES := func shift
# HANDOFF_LEVEL REVISION NAME RESULTS VIEWS SDC SLOW_LIBS
HANDOFF_LEVEL = dir=$(HANDOFF)/$(1)/$(2); mkdir -p $$dir $(HANDOFF)/logs && \
  cp $(3)/6_final.gds $$dir/$(2).gds && cp $(3)/6_final.v $$dir/$(2).v && cp $(3)/6_final.spef $$dir/$(2).spef && \
  cp $(4)/$(2).lef $(4)/$(2)_slow.lib $(4)/$(2)_fast.lib $(4)/$(2)_typical.lib $$dir/ && \
  for mode in $(HANDOFF_MODES); do \
    MODE_LIB_FILES='$(6)' MODE_ODB=$(3)/6_final.odb MODE_SPEF=$(3)/6_final.spef MODE_NAME=$$mode MODE_SDC=$(5) \
      MODE_OUT=$$dir/$(2)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
      $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/mode_sdc.tcl \
      > $(HANDOFF)/logs/$(1)_$(2)_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/$(1)_$(2)_$$mode.log; exit 1; }; \
  done

.PHONY: handoff handoff-base
handoff: handoff-base handoff-dwell

handoff-base: views-lane views-top
	rm -rf $(HANDOFF)/base
	$(call HANDOFF_LEVEL,base,chest_lane,$(LANE_RESULTS),$(LANE_VIEWS),constraints/chest_lane.sdc,$(SLOW_CELL_LIBS) $(MACRO_LIBS))
	$(call HANDOFF_LEVEL,base,chest,$(TOP_RESULTS),$(TOP_VIEWS),constraints/chest.sdc,$(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib)
	ls -l $(HANDOFF)/base/chest_lane $(HANDOFF)/base/chest

# supply bumps of the top as the drop analysis's sources, kept in signoff/
.PHONY: bump-map
bump-map: floorplan-top
	python3 flow/power/bump_map.py --def $(TOP_RESULTS)/2_floorplan.def --out signoff/chest.bumps.toml

# pictures of the routed levels from their GDS
GDS_PICTURE = $(PYTHON_EXE) flow/scripts/gds_picture.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyp $(addprefix --lef ,$(MACRO_LEFS))
.PHONY: picture-routed
picture-routed: final-lane final-top
	$(GDS_PICTURE) --gds $(LANE_RESULTS)/6_final.gds --def $(LANE_RESULTS)/6_final.def --width 800 \
	  --show M2 M4 M5 M6 --out doc/images/lane_routed.png
	$(GDS_PICTURE) --gds $(TOP_RESULTS)/6_final.gds --def $(TOP_RESULTS)/6_final.def --width 1200 \
	  --show M2 M4 --top-layers M7 --out doc/images/top_routed.png

# sign-off: both levels of both revisions rebuilt, one whole run of the
# command at a time, then the project's own checks. Every step runs, only
# SIGNOFF PASS counts as signed off, and the target fails if any step failed.
SIGNOFF_JOBS ?= 6
# a release run adds --release: the release bars, where an open item fails
SIGNOFF_FLAGS ?= --record
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) > $(BUILD)/signoff-$(1).log 2>&1; \
  status=$$?; tail -n 3 $(BUILD)/signoff-$(1).log; [ $$status -eq 0 ] && tail -n 1 $(BUILD)/signoff-$(1).log | grep -q "^SIGNOFF PASS"
SIGNOFF_LEVELS ?= chest_lane chest chest_lane_dwell chest_dwell
# the dwell levels' flags, apart for a revision without a record yet
SIGNOFF_DWELL_FLAGS ?= $(SIGNOFF_FLAGS)
# The own checks run beside the sign-off runs; the drop split reads their
# reports, so it comes after them.
OWN_STEPS ?= equiv-top signoff-own checks-layout flat-timing equiv-eco-lane equiv-eco-top own-dwell
LATE_STEPS ?= check-ir-split check-ir-split-case ir-split-dwell
SIGNOFF_FAILED = $(BUILD)/signoff-failed.txt
.PHONY: signoff signoff-runs signoff-checks
signoff: handoff
	@rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j2 signoff-runs signoff-checks
	@for step in $(LATE_STEPS); do \
	  $(MAKE) --no-print-directory -k -j1 $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off: not passed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "sign-off: every level and check passed"

signoff-runs:
	@for level in $(SIGNOFF_LEVELS); do \
	  flags="$(SIGNOFF_FLAGS)"; case $$level in *_dwell) flags="$(SIGNOFF_DWELL_FLAGS)";; esac; \
	  echo "sign-off run: $$level $$flags"; \
	  ( $(call SIGNOFF_RUN,$$level,$$flags) ) || echo $$level >> $(SIGNOFF_FAILED); \
	done

signoff-checks:
	@for step in $(OWN_STEPS); do \
	  $(MAKE) --no-print-directory -k -j1 $$step || echo $$step >> $(SIGNOFF_FAILED); \
	done

include ci.mk
include own.mk
include checks.mk
include flat.mk
include eco.mk
