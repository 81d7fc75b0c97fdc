# flat timing of the top with every lane copy's own netlist and parasitics
FLAT := $(abspath $(BUILD))/flat
FLAT_TOP_STAGE ?= 6_final
FLAT_THREADS ?= 4
FLAT_RUN = $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS)
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_LIBS_slow = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS) $(MACRO_LIBS)
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# netlists without fill, tap and decap cells
FLAT_LANE_NETLIST := $(FLAT)/netlist/chest_lane.v
FLAT_TOP_NETLIST := $(FLAT)/netlist/chest_$(FLAT_TOP_STAGE).v
FLAT_NETLIST = NETLIST_ODB=$< NETLIST_FILE=$@.tmp NETLIST_DROP_PORTS= NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
  $(FLAT_RUN) flow/scripts/write_netlist.tcl > $(@:.v=.log) && mv $@.tmp $@

$(FLAT_LANE_NETLIST): $(LANE_RESULTS)/6_final.odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(FLAT_NETLIST)

$(FLAT_TOP_NETLIST): $(TOP_RESULTS)/$(FLAT_TOP_STAGE).odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(FLAT_NETLIST)

# parasitics of each level at each corner, extracted as the final report does
FLAT_EXTRACT = SPEF_ODB=$< SPEF_CORNER=$(basename $(@F)) SPEF_RULES=$(EXTRACTION_RULES) SPEF_FILE=$@.tmp \
  $(FLAT_RUN) flow/scripts/extract_spef.tcl > $(@:.spef=.log) && mv $@.tmp $@

$(FLAT)/spef/lane/%.spef: $(LANE_RESULTS)/6_final.odb flow/scripts/extract_spef.tcl
	mkdir -p $(@D)
	$(FLAT_EXTRACT)

$(FLAT)/spef/top/%.spef: $(TOP_RESULTS)/6_final.odb flow/scripts/extract_spef.tcl
	mkdir -p $(@D)
	$(FLAT_EXTRACT)

.PHONY: spef-lane spef-top
spef-lane: $(addprefix $(FLAT)/spef/lane/,$(addsuffix .spef,$(FLAT_CORNERS)))
spef-top: $(addprefix $(FLAT)/spef/top/,$(addsuffix .spef,$(FLAT_CORNERS)))

# A placed top has no wires, so it is timed without its own SPEF. That is
# for trials only, and the script says so in every summary.
FLAT_PLACED_TOP := $(filter 3_%,$(FLAT_TOP_STAGE))
FLAT_INPUTS := $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) spef-lane $(if $(FLAT_PLACED_TOP),,spef-top)

# one session for each corner and mode: $(call FLAT_SESSION,CORNER,MODE,SDC,FOLDER[,SETTINGS])
FLAT_SESSION = mkdir -p $(4) && FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
  FLAT_SUMMARY=$(4)/summary.txt FLAT_TOP=chest FLAT_LANE=chest_lane FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) \
  FLAT_LIB_FILES='$(FLAT_LIBS_$(1))' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(if $(FLAT_PLACED_TOP),,$(FLAT)/spef/top/$(1).spef) FLAT_LANE_SPEF=$(FLAT)/spef/lane/$(1).spef $(5) \
  $(FLAT_RUN) flow/scripts/flat_timing.tcl > $(4)/flat_timing.log 2>&1

FLAT_TIMING := $(FLAT)/timing/$(FLAT_TOP_STAGE)

# every session runs, and the target fails after the last if any failed
.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@rm -f $(FLAT_TIMING)/summary.txt
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  echo "flat timing: $(mode) at $(corner)"; \
	  $(call FLAT_SESSION,$(corner),$(mode),constraints/chest.sdc,$(FLAT_TIMING)/$(mode)_$(corner)) || status=1; \
	  cat $(FLAT_TIMING)/$(mode)_$(corner)/summary.txt >> $(FLAT_TIMING)/summary.txt;)) \
	cat $(FLAT_TIMING)/summary.txt; \
	exit $$status

# The script must refuse a clock that is shorter than the layout meets, a lane
# copy read without its parasitics, and a missing SPEF.
FLAT_CASE := $(FLAT)/case
FLAT_CASE_COPIES := $(addprefix u_lane,0 1 2 3 4 5 6)
.PHONY: flat-timing-case
flat-timing-case: $(FLAT_INPUTS)
	rm -rf $(FLAT_CASE)
	mkdir -p $(FLAT_CASE)
	sed -f tests/cases/flat_timing/short_clock.sed constraints/chest.sdc > $(FLAT_CASE)/chest.sdc
	@! cmp -s constraints/chest.sdc $(FLAT_CASE)/chest.sdc || { echo "the clock edit changed nothing"; exit 1; }
	@if $(call FLAT_SESSION,slow,func,$(FLAT_CASE)/chest.sdc,$(FLAT_CASE)/short_clock); then \
	  echo "flat timing passed a clock shorter than the layout meets"; exit 1; \
	fi
	@grep "^FAIL setup: negative slack" $(FLAT_CASE)/short_clock/summary.txt
	@if $(call FLAT_SESSION,fast,func,constraints/chest.sdc,$(FLAT_CASE)/one_copy_unread,FLAT_LANE_COPIES='$(FLAT_CASE_COPIES)'); then \
	  echo "flat timing passed a lane copy without parasitics"; exit 1; \
	fi
	@grep "^FAIL u_lane7: not annotated" $(FLAT_CASE)/one_copy_unread/summary.txt
	@! grep "^FAIL u_lane[0-6]: not annotated" $(FLAT_CASE)/one_copy_unread/summary.txt
	@if $(call FLAT_SESSION,slow,shift,constraints/chest.sdc,$(FLAT_CASE)/no_lane_spef,FLAT_LANE_SPEF=$(FLAT_CASE)/absent.spef); then \
	  echo "flat timing passed without the lane's SPEF"; exit 1; \
	fi
	@grep "^FAIL missing input: $(FLAT_CASE)/absent.spef" $(FLAT_CASE)/no_lane_spef/summary.txt
	@echo "flat timing refused every case"

# clock insertion delays of the routed top for the integration notes, one
# session a corner
INSERTION := $(FLAT)/insertion
.PHONY: insertion-report
insertion-report: spef-top views-lane
	mkdir -p $(INSERTION)
	@$(foreach corner,$(FLAT_CORNERS), \
	  INSERTION_CORNER=$(corner) INSERTION_LIB_FILES='$(FLAT_LIBS_$(corner)) $(LANE_VIEWS)/chest_lane_$(corner).lib' \
	  INSERTION_ODB=$(TOP_RESULTS)/6_final.odb INSERTION_SDC=constraints/chest.sdc \
	  INSERTION_SPEF=$(FLAT)/spef/top/$(corner).spef \
	  $(FLAT_RUN) flow/scripts/insertion_report.tcl > $(INSERTION)/$(corner).log 2>&1 && \
	  grep -q "hold buffers" $(INSERTION)/$(corner).log || { tail -n 5 $(INSERTION)/$(corner).log; exit 1; };)
	grep -h "registers\|power\|hold buffers" $(INSERTION)/slow.log $(INSERTION)/fast.log | tee $(INSERTION)/summary.txt
