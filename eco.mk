# dwell revision: the patched sources are synthesized, and the difference is
# put into each level's routed base database
DWELL := $(abspath $(BUILD))/dwell
DWELL_SOURCE := $(DWELL)/source
DWELL_APPLY ?= eco/apply.sh
DWELL_RTL = $(DWELL_SOURCE)/rtl/chest_pkg.sv $(sort $(filter-out %/chest_pkg.sv,$(wildcard $(DWELL_SOURCE)/rtl/*.sv)))
DWELL_TOP_RTL = $(filter-out %/chest_lane.sv %/chest_lane_%.sv %/chest_sram_256x128.sv %/chest_regfile_32x46.sv,$(DWELL_RTL))

# The base databases come from the base targets. A build that already holds
# them routed can leave these empty.
DWELL_LANE_BASE ?= final-lane
DWELL_TOP_BASE ?= final-top

# limits of the architecture on cells added or moved
LANE_ECO_CELLS := 300
TOP_ECO_CELLS := 150

# hold margin of the changed paths on extracted wires, in ps
ECO_HOLD_MARGIN := 10

PNR = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)

.PHONY: dwell-source
dwell-source:
	$(STAGE) --stamp $(DWELL)/stamps/source \
	  $(addprefix --input ,$(DWELL_APPLY) $(wildcard eco) rtl model tb tests designs models) -- \
	  sh -c "rm -rf $(DWELL_SOURCE) && bash $(DWELL_APPLY) $(DWELL_SOURCE)"

# instances of each level whose RTL the dwell patch leaves as it is
LANE_ECO_UNCHANGED := u_ctrl u_intake u_phase_sum u_pilot_buffer u_tap_store u_freq_interp u_time_interp u_rotate
TOP_ECO_UNCHANGED := u_reset_sync u_dispatch u_solver u_phase_fit u_est_out u_axil_regs

# patch of one level: ECO_PATCH BASE_RESULTS NEW_SYNTH LIBS OUT UNCHANGED
ECO_PATCH = python3 flow/eco/eco_patch.py --base $(1)/1_2_yosys.v --base-registers $(1)/registers.tsv \
  --new $(2)/1_2_yosys.v --new-registers $(2)/registers.tsv --layout $(1)/6_final.def --lib $(3) \
  --prefix dwell --out $(4) --unchanged $(5)

# insertion, placement and routing of a patch on a routed database:
# ECO_INSERT BASE_ODB PATCH SETTINGS
ECO_INSERT = ECO_BASE_ODB=$(1) ECO_PATCH=$(2) ECO_PREFIX=dwell ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_DONT_USE='$(FLOW_DONT_USE)' $(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 $(PNR) flow/eco/eco_insert.tcl

# the base's synthesized netlist with a patch, which sign-off compares the
# layout with: ECO_NETLIST BASE_NETLIST PATCH OUT LIBS LEFS TOP
ECO_NETLIST = ECO_BASE_NETLIST=$(1) ECO_PATCH=$(2) ECO_OUT_NETLIST=$(3) ECO_LIB_FILES='$(4)' ECO_LEF_FILES='$(5)' \
  ECO_TOP=$(6) ECO_PREFIX=dwell TECH_LEF=$(TECH_LEF) $(PNR) flow/eco/eco_netlist.tcl

# parasitics of both corners, and setup and hold in both sign-off modes:
# ECO_CHECK RESULTS REPORTS SDC SLOW_LIBS FAST_LIBS
ECO_CHECK = env PNR='$(PNR)' PLATFORM_DIR=$(PLATFORM_DIR) bash flow/eco/eco_check.sh $(1) $(2) $(3) '$(4)' '$(5)'

# lane
DWELL_LANE := $(DWELL)/chest_lane
DWELL_LANE_SYNTH := $(DWELL_LANE)/synth
DWELL_LANE_RESULTS := $(DWELL_LANE)/results/asap7/chest_lane/dwell
DWELL_LANE_REPORTS := $(DWELL_LANE)/reports/asap7/chest_lane/dwell
DWELL_LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest_lane/layout.mk WORK_HOME=$(DWELL_LANE) \
  FLOORPLAN_DIR=$(LANE)/floorplan FLOW_VARIANT=dwell
LANE_ECO_SETUP = ECO_SLOW_LIB_FILES='$(SLOW_LANE_LIBS)' ECO_FAST_LIB_FILES='$(FAST_LANE_LIBS)' \
  ECO_SDC=constraints/chest_lane.sdc ECO_OUT_ODB=$(DWELL_LANE_RESULTS)/5_2_route.odb ECO_REPORTS=$(DWELL_LANE_REPORTS) \
  ECO_MAX_CELLS=$(LANE_ECO_CELLS) MAX_ROUTING_LAYER=M6
ECO_FILES := flow/eco/eco_patch.py flow/eco/eco_insert.tcl

.PHONY: synth-eco-lane route-eco-lane eco-lane views-eco-lane equiv-eco-lane
synth-eco-lane: dwell-source
	$(STAGE) --stamp $(DWELL_LANE)/stamps/synth \
	  $(addprefix --input ,$(DWELL_SOURCE)/rtl constraints/chest_lane.sdc $(SYNTH_SCRIPT)) \
	  --setting '$(SYNTH)' --setting '$(SYNTH_DONT_USE)' --setting '$(LANE_DEFINES)' -- \
	  env DESIGN_NAME=chest_lane RTL_FILES='$(DWELL_RTL)' RTL_DEFINES='$(LANE_DEFINES)' RTL_BLACKBOXES= \
	  SDC_FILE=constraints/chest_lane.sdc RESULTS_DIR=$(DWELL_LANE_SYNTH) REPORTS_DIR=$(DWELL_LANE_SYNTH)/reports \
	  NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	  TECH_LEF=$(TECH_LEF) SYNTH_LEF_FILES='$(CELL_LEFS) $(MACRO_LEFS)' $(SYNTH)

route-eco-lane: synth-eco-lane $(DWELL_LANE_BASE)
	$(STAGE) --stamp $(DWELL_LANE)/stamps/route \
	  $(addprefix --input ,$(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.def 5_1_grt.sdc 1_2_yosys.v registers.tsv) \
	    $(DWELL_LANE_SYNTH)/1_2_yosys.v $(DWELL_LANE_SYNTH)/registers.tsv $(ECO_FILES) constraints/chest_lane.sdc) \
	  --setting '$(LANE_ECO_CELLS) $(ECO_HOLD_MARGIN) $(LANE_ECO_UNCHANGED) $(FLOW_DONT_USE)' -- \
	  sh -c "mkdir -p $(DWELL_LANE_RESULTS) $(DWELL_LANE_REPORTS) && \
	    $(call ECO_PATCH,$(LANE_RESULTS),$(DWELL_LANE_SYNTH),$(SLOW_CELL_LIBS) $(MACRO_LIBS),$(DWELL_LANE)/patch.tcl,$(LANE_ECO_UNCHANGED)) && \
	    cp $(LANE_RESULTS)/5_1_grt.sdc $(DWELL_LANE_RESULTS)/5_1_grt.sdc && \
	    $(call ECO_INSERT,$(LANE_RESULTS)/6_final.odb,$(DWELL_LANE)/patch.tcl,$(LANE_ECO_SETUP)) \
	      > $(DWELL_LANE)/eco_insert.log 2>&1 || { tail -n 20 $(DWELL_LANE)/eco_insert.log; exit 1; }; \
	    grep '^eco:' $(DWELL_LANE)/eco_insert.log"

# fill, final report and GDS as the base's final stage, then the parasitics
# and timing of both corners and modes
eco-lane: route-eco-lane
	$(STAGE) --stamp $(DWELL_LANE)/stamps/final \
	  $(addprefix --input ,$(DWELL_LANE_RESULTS)/5_2_route.odb $(DWELL_LANE_RESULTS)/5_1_grt.sdc $(LANE_LAYOUT_FILES)) -- \
	  sh -c "$(DWELL_LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds"
	$(STAGE) --stamp $(DWELL_LANE)/stamps/check \
	  $(addprefix --input ,$(DWELL_LANE_RESULTS)/6_final.odb flow/eco/eco_check.sh flow/eco/eco_timing.tcl flow/scripts/extract_spef.tcl \
	    constraints/chest_lane.sdc) -- \
	  $(call ECO_CHECK,$(DWELL_LANE_RESULTS),$(DWELL_LANE_REPORTS),constraints/chest_lane.sdc,$(SLOW_LANE_LIBS),$(FAST_LANE_LIBS))
	cat $(DWELL_LANE_REPORTS)/eco_counts.txt $(DWELL_LANE_REPORTS)/timing_*.txt

# the dwell lane's views for the top, one corner a session; its LEF must
# match the base's, since the lane's pins and outline are frozen
DWELL_LANE_VIEWS := $(DWELL_LANE)/abstract
DWELL_LANE_VIEW_RUN = VIEW_ODB=$(DWELL_LANE_RESULTS)/6_final.odb VIEW_SDC=constraints/chest_lane.sdc \
  VIEW_DIR=$(DWELL_LANE_VIEWS) VIEW_PROPAGATED=1 PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SPEF=$(DWELL_LANE_RESULTS)/6_final.spef
DWELL_LANE_FINAL := $(DWELL_LANE_RESULTS)/6_final
DWELL_LANE_INSERTION = { SDC_FOR_VIEWS=1 \
  $(call CLOCK_SESSION,lane,$(1),$(DWELL_LANE_FINAL).odb,$(DWELL_LANE_FINAL).spef,constraints/chest_lane.sdc,$(2),$(3)) \
  > $(3:.txt=.log) 2>&1; grep '^insertion_ps' $(3); }
views-eco-lane: eco-lane $(if $(DWELL_LANE_BASE),views-lane)
	$(STAGE) --stamp $(DWELL_LANE)/stamps/views \
	  $(addprefix --input ,$(DWELL_LANE_RESULTS)/6_final.odb $(DWELL_LANE_RESULTS)/6_final.spef constraints/chest_lane.sdc \
	    flow/scripts/views.tcl flow/scripts/clock_check.tcl) -- \
	  sh -c "mkdir -p $(DWELL_LANE_VIEWS) && \
	    $(DWELL_LANE_VIEW_RUN) VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_LANE_LIBS)' $(PNR) flow/scripts/views.tcl && \
	    $(DWELL_LANE_VIEW_RUN) VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_LANE_LIBS)' $(PNR) flow/scripts/views.tcl && \
	    $(DWELL_LANE_VIEW_RUN) VIEW_CORNER=typical VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)' \
	      $(PNR) flow/scripts/views.tcl && \
	    $(call DWELL_LANE_INSERTION,slow,$(SLOW_LANE_LIBS),$(DWELL_LANE_VIEWS)/chest_lane_insertion_slow.txt) && \
	    $(call DWELL_LANE_INSERTION,fast,$(FAST_LANE_LIBS),$(DWELL_LANE_VIEWS)/chest_lane_insertion_fast.txt)"
	python3 flow/eco/same_pins.py $(LANE_VIEWS)/chest_lane.lef $(DWELL_LANE_VIEWS)/chest_lane.lef

DWELL_LANE_EQUIV := $(DWELL_LANE)/equiv
equiv-eco-lane: eco-lane
	mkdir -p $(DWELL_LANE_EQUIV)
	NETLIST_ODB=$(DWELL_LANE_RESULTS)/6_final.odb NETLIST_FILE=$(DWELL_LANE_EQUIV)/chest_lane.v \
	  NETLIST_DROP_PORTS='scan_out*' NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' $(PNR) flow/scripts/write_netlist.tcl
	$(EQUIV) --work $(DWELL_LANE_EQUIV)/check --top chest_lane --netlist $(DWELL_LANE_EQUIV)/chest_lane.v \
	  --stages $(DWELL_LANE_SYNTH)/stages --clock clk --constant scan_en=0 --remove-port scan_out \
	  --threads $(NUM_CORES) --lib $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(addprefix --define ,$(LANE_DEFINES)) -- $(DWELL_RTL)

# top, on the dwell lane's views
DWELL_TOP := $(DWELL)/chest
DWELL_TOP_SYNTH := $(DWELL_TOP)/synth
DWELL_TOP_RESULTS := $(DWELL_TOP)/results/asap7/chest/dwell
DWELL_TOP_REPORTS := $(DWELL_TOP)/reports/asap7/chest/dwell
DWELL_LANE_VIEW_FILES := $(addprefix $(DWELL_LANE_VIEWS)/,chest_lane.lef chest_lane_slow.lib chest_lane_fast.lib)
SLOW_DWELL_TOP_LIBS := $(SLOW_CELL_LIBS) $(DWELL_LANE_VIEWS)/chest_lane_slow.lib
FAST_DWELL_TOP_LIBS := $(FAST_CELL_LIBS) $(DWELL_LANE_VIEWS)/chest_lane_fast.lib
# The base's clock balance runs before fill, and the frozen tree must not be
# balanced again.
DWELL_TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/chest/layout.mk WORK_HOME=$(DWELL_TOP) \
  FLOORPLAN_DIR=$(TOP)/floorplan FLOW_VARIANT=dwell LANE_VIEWS=$(DWELL_LANE_VIEWS) \
  LANE_GDS=$(DWELL_LANE_RESULTS)/6_final.gds PRE_FILLCELL_TCL=
TOP_ECO_SETUP = ECO_SLOW_LIB_FILES='$(SLOW_DWELL_TOP_LIBS)' ECO_FAST_LIB_FILES='$(FAST_DWELL_TOP_LIBS)' \
  ECO_SDC=constraints/chest.sdc ECO_OUT_ODB=$(DWELL_TOP_RESULTS)/5_2_route.odb ECO_REPORTS=$(DWELL_TOP_REPORTS) \
  ECO_MAX_CELLS=$(TOP_ECO_CELLS) MAX_ROUTING_LAYER=M7

.PHONY: synth-eco-top route-eco-top eco-top equiv-eco-top
synth-eco-top: dwell-source views-eco-lane
	$(STAGE) --stamp $(DWELL_TOP)/stamps/synth \
	  $(addprefix --input ,$(DWELL_SOURCE)/rtl constraints/chest.sdc $(SYNTH_SCRIPT) $(DWELL_LANE_VIEW_FILES)) \
	  --setting '$(SYNTH)' --setting '$(SYNTH_DONT_USE)' -- \
	  env DESIGN_NAME=chest RTL_FILES='$(DWELL_RTL)' RTL_DEFINES= RTL_BLACKBOXES=chest_lane \
	  SDC_FILE=constraints/chest.sdc RESULTS_DIR=$(DWELL_TOP_SYNTH) REPORTS_DIR=$(DWELL_TOP_SYNTH)/reports \
	  NUM_CORES=$(NUM_CORES) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIB_FILES='$(SLOW_DWELL_TOP_LIBS)' \
	  TECH_LEF=$(TECH_LEF) SYNTH_LEF_FILES='$(CELL_LEFS) $(DWELL_LANE_VIEWS)/chest_lane.lef' $(SYNTH)

route-eco-top: synth-eco-top $(DWELL_TOP_BASE)
	$(STAGE) --stamp $(DWELL_TOP)/stamps/route \
	  $(addprefix --input ,$(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def 5_1_grt.sdc 1_2_yosys.v registers.tsv) \
	    $(DWELL_TOP_SYNTH)/1_2_yosys.v $(DWELL_TOP_SYNTH)/registers.tsv $(ECO_FILES) constraints/chest.sdc \
	    $(DWELL_LANE_VIEW_FILES)) \
	  --setting '$(TOP_ECO_CELLS) $(ECO_HOLD_MARGIN) $(TOP_ECO_UNCHANGED) $(FLOW_DONT_USE)' -- \
	  sh -c "mkdir -p $(DWELL_TOP_RESULTS) $(DWELL_TOP_REPORTS) && \
	    $(call ECO_PATCH,$(TOP_RESULTS),$(DWELL_TOP_SYNTH),$(SLOW_DWELL_TOP_LIBS),$(DWELL_TOP)/patch.tcl,$(TOP_ECO_UNCHANGED)) && \
	    cp $(TOP_RESULTS)/5_1_grt.sdc $(DWELL_TOP_RESULTS)/5_1_grt.sdc && \
	    $(call ECO_INSERT,$(TOP_RESULTS)/6_final.odb,$(DWELL_TOP)/patch.tcl,$(TOP_ECO_SETUP)) \
	      > $(DWELL_TOP)/eco_insert.log 2>&1 || { tail -n 20 $(DWELL_TOP)/eco_insert.log; exit 1; }; \
	    grep '^eco:' $(DWELL_TOP)/eco_insert.log"

# The ECO keeps the base's logic in the units whose RTL it leaves, so the
# layout is compared with the base's synthesized netlist and the patch, and
# not with the changed RTL's own synthesis, which encodes some of those
# units' registers in another way.
.PHONY: netlist-eco-top
netlist-eco-top: route-eco-top
	$(STAGE) --stamp $(DWELL_TOP)/stamps/netlist \
	  $(addprefix --input ,$(TOP_RESULTS)/1_2_yosys.v $(DWELL_TOP)/patch.tcl flow/eco/eco_netlist.tcl $(DWELL_LANE_VIEW_FILES)) -- \
	  sh -c "$(call ECO_NETLIST,$(TOP_RESULTS)/1_2_yosys.v,$(DWELL_TOP)/patch.tcl,$(DWELL_TOP)/eco_netlist.v,$(SLOW_DWELL_TOP_LIBS),$(CELL_LEFS) $(DWELL_LANE_VIEWS)/chest_lane.lef,chest) \
	    > $(DWELL_TOP)/eco_netlist.log 2>&1 || { tail -n 20 $(DWELL_TOP)/eco_netlist.log; exit 1; }; grep '^eco netlist:' $(DWELL_TOP)/eco_netlist.log"

eco-top: route-eco-top netlist-eco-top
	$(STAGE) --stamp $(DWELL_TOP)/stamps/final \
	  $(addprefix --input ,$(DWELL_TOP_RESULTS)/5_2_route.odb $(DWELL_TOP_RESULTS)/5_1_grt.sdc $(TOP_FLOW_FILES) \
	    flow/chest/layout.mk constraints/chest.sdc $(DWELL_LANE_VIEW_FILES) $(DWELL_LANE_RESULTS)/6_final.gds \
	    flow/scripts/upper_layer_rc.tcl) -- \
	  sh -c "$(DWELL_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report do-gds"
	$(STAGE) --stamp $(DWELL_TOP)/stamps/check \
	  $(addprefix --input ,$(DWELL_TOP_RESULTS)/6_final.odb flow/eco/eco_check.sh flow/eco/eco_timing.tcl flow/scripts/extract_spef.tcl \
	    constraints/chest.sdc $(DWELL_LANE_VIEW_FILES)) -- \
	  $(call ECO_CHECK,$(DWELL_TOP_RESULTS),$(DWELL_TOP_REPORTS),constraints/chest.sdc,$(SLOW_DWELL_TOP_LIBS),$(FAST_DWELL_TOP_LIBS))
	cat $(DWELL_TOP_REPORTS)/eco_counts.txt $(DWELL_TOP_REPORTS)/timing_*.txt

# The lanes' scan inputs are tied in the RTL and driven by the chains in the
# netlist, so a copy of the netlist ties them too. The ECO netlist holds the
# base's logic and the patch, so the base's synthesis stages guide the proof;
# with the stages of the changed RTL's own synthesis it found no relation
# between the registers in 20 minutes.
DWELL_TOP_EQUIV := $(DWELL_TOP)/equiv
equiv-eco-top: eco-top
	mkdir -p $(DWELL_TOP_EQUIV)
	NETLIST_ODB=$(DWELL_TOP_RESULTS)/6_final.odb NETLIST_FILE=$(DWELL_TOP_EQUIV)/chest_routed.v \
	  NETLIST_DROP_PORTS='scan_out*' NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' $(PNR) flow/scripts/write_netlist.tcl
	python3 scripts/tie_block_pins.py --netlist $(DWELL_TOP_EQUIV)/chest_routed.v --pin scan_in --width 4 --count 8 \
	  --out $(DWELL_TOP_EQUIV)/chest.v
	$(EQUIV) --work $(DWELL_TOP_EQUIV)/check --top chest --netlist $(DWELL_TOP_EQUIV)/chest.v \
	  --stages $(TOP_RESULTS)/stages --clock clk --clock axil_clk --constant scan_en=0 --constant test_mode=0 \
	  --remove-port scan_out --threads $(NUM_CORES) --wall 1200 \
	  --lib $(SLOW_DWELL_TOP_LIBS) -- $(DWELL_TOP_RTL)

# views of the dwell top, one corner a session, on the dwell lane's views
DWELL_TOP_VIEWS := $(DWELL_TOP)/abstract
DWELL_TOP_VIEW_RUN = VIEW_ODB=$(DWELL_TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/chest.sdc VIEW_DIR=$(DWELL_TOP_VIEWS) \
  VIEW_PROPAGATED=1 VIEW_SPEF=$(DWELL_TOP_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: views-eco-top handoff-dwell own-dwell ir-split-dwell
views-eco-top: eco-top
	$(STAGE) --stamp $(DWELL_TOP)/stamps/views \
	  $(addprefix --input ,$(DWELL_TOP_RESULTS)/6_final.odb $(DWELL_TOP_RESULTS)/6_final.spef constraints/chest.sdc \
	    flow/scripts/views.tcl $(DWELL_LANE_VIEWS)/chest_lane_typical.lib $(DWELL_LANE_VIEW_FILES)) -- \
	  sh -c "mkdir -p $(DWELL_TOP_VIEWS) && \
	    $(DWELL_TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_DWELL_TOP_LIBS)' $(PNR) flow/scripts/views.tcl && \
	    $(DWELL_TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_DWELL_TOP_LIBS)' $(PNR) flow/scripts/views.tcl && \
	    $(DWELL_TOP_VIEW_RUN) VIEW_CORNER=typical \
	      VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(DWELL_LANE_VIEWS)/chest_lane_typical.lib' $(PNR) flow/scripts/views.tcl"

handoff-dwell: views-eco-lane views-eco-top
	rm -rf $(HANDOFF)/dwell
	$(call HANDOFF_LEVEL,dwell,chest_lane,$(DWELL_LANE_RESULTS),$(DWELL_LANE_VIEWS),constraints/chest_lane.sdc,$(SLOW_LANE_LIBS))
	$(call HANDOFF_LEVEL,dwell,chest,$(DWELL_TOP_RESULTS),$(DWELL_TOP_VIEWS),constraints/chest.sdc,$(SLOW_DWELL_TOP_LIBS))
	ls -l $(HANDOFF)/dwell/chest_lane $(HANDOFF)/dwell/chest

# The own checks of the dwell layouts are the base's, run again with the
# dwell revision's results, views, RTL and sign-off reports in place of the
# base's. Their refusal cases ran on the base and are not repeated.
DWELL_OWN_VARS = LANE_RESULTS=$(DWELL_LANE_RESULTS) TOP_RESULTS=$(DWELL_TOP_RESULTS) LANE_VIEWS=$(DWELL_LANE_VIEWS) \
  OWN=$(DWELL)/own CHECKS=$(DWELL)/checks FLAT=$(DWELL)/flat XPROP_RTL_DIR=$(DWELL_SOURCE)/rtl \
  LANE_SIGNOFF_REPORT=$(abspath $(BUILD))/signoff/chest_lane_dwell/report.json \
  TOP_SIGNOFF_REPORT=$(abspath $(BUILD))/signoff/chest_dwell/report.json
DWELL_OWN_STEPS := scan-sim-lane scan-sim-top xprop-sim check-utilization-lane check-slvt check-clock-lane \
  check-clock-top flat-timing
own-dwell: dwell-source
	@failed=; \
	for step in $(DWELL_OWN_STEPS); do \
	  echo "dwell: $$step"; \
	  $(MAKE) --no-print-directory -k -j1 $(DWELL_OWN_VARS) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "dwell own checks not passed:$$failed"; exit 1; fi; \
	echo "dwell own checks passed"

# the drop split of the dwell levels, after their sign-off runs
ir-split-dwell:
	$(MAKE) --no-print-directory $(DWELL_OWN_VARS) check-ir-split
