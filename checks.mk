# layout targets that sign-off does not measure
CHECKS := $(abspath $(BUILD))/checks
CELL_LEF_ARGS := $(addprefix --cell-lef ,$(CELL_LEFS))
LANE_FINAL := $(LANE_RESULTS)/6_final

.PHONY: check-utilization-lane check-utilization-case check-slvt check-slvt-case \
  check-clock-lane check-clock-lane-case check-clock-top check-clock-top-case check-ir-split check-ir-split-case \
  lane-insertion checks-own checks-layout

# utilization of the routed lane
check-utilization-lane:
	python3 scripts/check_utilization.py --def $(LANE_FINAL).def --floorplan $(LANE)/floorplan/floorplan.mk \
	  $(CELL_LEF_ARGS) $(addprefix --macro-lef ,$(MACRO_LEFS))

# the routed lane without its buffers and inverters
UTILIZATION_CASE := $(CHECKS)/utilization_case
check-utilization-case:
	mkdir -p $(UTILIZATION_CASE)
	awk -f tests/cases/utilization/remove_buffers.awk $(LANE_FINAL).def > $(UTILIZATION_CASE)/chest_lane.def
	@if python3 scripts/check_utilization.py --def $(UTILIZATION_CASE)/chest_lane.def \
	    --floorplan $(LANE)/floorplan/floorplan.mk $(CELL_LEF_ARGS) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	    > $(UTILIZATION_CASE)/check.log; then \
	  echo "the utilization check passed a lane without buffers"; exit 1; \
	fi
	@grep "^FAIL  utilization" $(UTILIZATION_CASE)/check.log
	@echo "utilization check refused the case"

# SLVT share of each level and of the whole chip
TOP_VT_STAGE ?= 6_final
VT_LEFS := $(CELL_LEF_ARGS) $(addprefix --macro-lef ,$(MACRO_LEFS))
check-slvt:
	python3 scripts/check_vt_mix.py --lane $(LANE_FINAL).def --top $(TOP_RESULTS)/$(TOP_VT_STAGE).def $(VT_LEFS)

# Every LVT cell of a copy of the routed lane becomes SLVT. The top only has
# to hold the eight lanes, so its placed layout serves.
SLVT_CASE := $(CHECKS)/slvt_case
check-slvt-case:
	mkdir -p $(SLVT_CASE)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LANE_FINAL).def > $(SLVT_CASE)/chest_lane.def
	@if python3 scripts/check_vt_mix.py --lane $(SLVT_CASE)/chest_lane.def --top $(TOP_RESULTS)/3_place.def \
	    $(VT_LEFS) > $(SLVT_CASE)/check.log; then \
	  echo "the Vt check passed a lane over its SLVT share"; exit 1; \
	fi
	@grep "^FAIL  lane: SLVT" $(SLVT_CASE)/check.log
	@echo "Vt check refused the case"

# clock arrivals: CLOCK_SESSION LEVEL CORNER ODB SPEF SDC LIBS REPORT [SETTINGS]
CLOCK_SKIP_PORTS := scan_en test_mode scan_in* scan_out*
CLOCK_SESSION = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_ODB=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) \
  CLOCK_LIB_FILES='$(6)' CLOCK_REPORT=$(7) CLOCK_NAME=clk CLOCK_BLOCK=chest_lane CLOCK_BLOCK_PIN=clk \
  CLOCK_CENTRE_PS=10 CLOCK_OFFSET_PS=10 CLOCK_PIN_SKEW_PS=10 CLOCK_SKIP_PORTS='$(CLOCK_SKIP_PORTS) $(8)' \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/clock_check.tcl
SLOW_LANE_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FAST_LANE_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)
LANE_CLOCK = $(call CLOCK_SESSION,lane,$(1),$(2),$(LANE_FINAL).spef,constraints/chest_lane.sdc,$(3),$(4))

# a session's figures, or its error where it stopped
CLOCK_SHOW = for corner in slow fast; do \
	  grep -v "_ps " $(1)_$$corner.txt 2>/dev/null; \
	  error=$$(grep -m1 "^\[ERROR\|^Error" $(1)_$$corner.log); \
	  [ -z "$$error" ] || echo "FAIL  $$corner: $$error"; \
	done

check-clock-lane:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_lane_slow.txt $(CHECKS)/clock_lane_fast.txt
	@status=0; \
	$(call LANE_CLOCK,slow,$(LANE_FINAL).odb,$(SLOW_LANE_LIBS),$(CHECKS)/clock_lane_slow.txt) \
	  > $(CHECKS)/clock_lane_slow.log 2>&1 || status=1; \
	$(call LANE_CLOCK,fast,$(LANE_FINAL).odb,$(FAST_LANE_LIBS),$(CHECKS)/clock_lane_fast.txt) \
	  > $(CHECKS)/clock_lane_fast.log 2>&1 || status=1; \
	$(call CLOCK_SHOW,$(CHECKS)/clock_lane); \
	exit $$status

# a copy of the routed lane whose est_valid register takes its clock through
# two more buffers
CLOCK_CASE := $(CHECKS)/clock_case
CLOCK_DELAY = CASE_ODB=$(1) CASE_OUT=$(2) CASE_LIB_FILES='$(3)' CASE_SDC=$(4) CASE_BUFFER=BUFx2_ASAP7_75t_R \
  CASE_STAGES=2 $(5) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) tests/cases/clock/delay_clock_pin.tcl
check-clock-lane-case:
	mkdir -p $(CLOCK_CASE)
	$(call CLOCK_DELAY,$(LANE_FINAL).odb,$(CLOCK_CASE)/chest_lane.odb,$(SLOW_LANE_LIBS),constraints/chest_lane.sdc,\
	  CASE_PORT=est_valid) > $(CLOCK_CASE)/delay.log
	@if $(call LANE_CLOCK,slow,$(CLOCK_CASE)/chest_lane.odb,$(SLOW_LANE_LIBS),$(CLOCK_CASE)/lane_slow.txt) \
	    > $(CLOCK_CASE)/lane_slow.log; then \
	  echo "the clock check passed a late port register"; exit 1; \
	fi
	@grep "^FAIL.*est_valid" $(CLOCK_CASE)/lane_slow.txt
	@echo "clock check refused the case"

# The lanes' insertion delay is the one that the lane's views record for the
# top's tree (Makefile, LANE_INSERTION), measured on the routed lane at each
# corner whether or not the lane meets its own figures. The top's resets are
# asynchronous, so their synchronizers are left out.
TOP_CLOCK_STAGE ?= 6_final
TOP_CLOCK_ODB ?= $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb
SLOW_TOP_LIBS := $(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib
FAST_TOP_LIBS := $(FAST_CELL_LIBS) $(LANE_VIEWS)/chest_lane_fast.lib
TOP_CLOCK_SPEF ?= $(if $(filter 6_%,$(TOP_CLOCK_STAGE)),$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).spef)
TOP_CLOCK_ESTIMATE ?= $(if $(filter 5_1_grt,$(TOP_CLOCK_STAGE)),global_routing,placement)
TOP_CLOCK = CLOCK_ESTIMATE=$(TOP_CLOCK_ESTIMATE) CLOCK_LANE_INSERTION_PS=$$(sed -n 's/^insertion_ps //p' $(LANE_VIEWS)/chest_lane_insertion_$(1).txt) \
  $(call CLOCK_SESSION,top,$(1),$(2),$(TOP_CLOCK_SPEF),constraints/chest.sdc,$(3),$(4),rst_n axil_rst_n)

lane-insertion:
	grep "^insertion_ps" $(LANE_INSERTION_FILES)

check-clock-top: lane-insertion
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_top_slow.txt $(CHECKS)/clock_top_fast.txt
	@status=0; \
	$(call TOP_CLOCK,slow,$(TOP_CLOCK_ODB),$(SLOW_TOP_LIBS),$(CHECKS)/clock_top_slow.txt) \
	  > $(CHECKS)/clock_top_slow.log 2>&1 || status=1; \
	$(call TOP_CLOCK,fast,$(TOP_CLOCK_ODB),$(FAST_TOP_LIBS),$(CHECKS)/clock_top_fast.txt) \
	  > $(CHECKS)/clock_top_fast.log 2>&1 || status=1; \
	$(call CLOCK_SHOW,$(CHECKS)/clock_top); \
	exit $$status

# a copy of the routed top whose lane 3 takes its clock through two more
# buffers, which must make it the latest lane
check-clock-top-case: lane-insertion
	mkdir -p $(CLOCK_CASE)
	$(call CLOCK_DELAY,$(TOP_CLOCK_ODB),$(CLOCK_CASE)/chest.odb,$(SLOW_TOP_LIBS),constraints/chest.sdc,\
	  CASE_PIN=u_lane3/clk) > $(CLOCK_CASE)/delay_top.log
	@if $(call TOP_CLOCK,slow,$(CLOCK_CASE)/chest.odb,$(SLOW_TOP_LIBS),$(CLOCK_CASE)/top_slow.txt) \
	    > $(CLOCK_CASE)/top_slow.log; then \
	  echo "the clock check passed a late lane clock pin"; exit 1; \
	fi
	@grep "^FAIL.*lane clock pins.* to u_lane3 " $(CLOCK_CASE)/top_slow.txt
	@echo "clock check refused the case"

# IR drop shared between the levels
LANE_SIGNOFF_REPORT ?= $(BUILD)/signoff/chest_lane/report.json
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/chest/report.json
IR_SPLIT = python3 scripts/check_ir_split.py --lane-design chest_lane --top-design chest
check-ir-split:
	$(IR_SPLIT) --lane $(LANE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

# doctored reports: a good pair, and tops over their share, without VSS or
# with a drop that cannot be read
IR_CASE := tests/cases/ir_split
check-ir-split-case:
	mkdir -p $(CHECKS)/ir_split_case
	$(IR_SPLIT) --lane $(IR_CASE)/lane.json --top $(IR_CASE)/top.json > $(CHECKS)/ir_split_case/top.log
	@for entry in "top_over:FAIL  VSS top" "top_no_vss:no drop of VSS" "top_unparsed:no drop figure in drop/VSS"; do \
	  case=$${entry%%:*}; \
	  if $(IR_SPLIT) --lane $(IR_CASE)/lane.json --top $(IR_CASE)/$$case.json \
	      > $(CHECKS)/ir_split_case/$$case.log 2>&1; then \
	    echo "the IR split check passed $$case"; exit 1; \
	  fi; \
	  grep "$${entry#*:}" $(CHECKS)/ir_split_case/$$case.log || { echo "the IR split check missed $$case"; exit 1; }; \
	done
	@echo "IR split check refused the cases"

# the top joins with its routed layout and its sign-off run
checks-own: checks-layout check-ir-split check-ir-split-case
checks-layout: cell-report cell-report-case check-utilization-lane check-utilization-case check-slvt check-slvt-case check-clock-lane \
  check-clock-lane-case check-clock-top check-clock-top-case

# cells by kind, hold buffers by endpoint and clock cells of each routed
# level. Release 1.2 holds each level to a quarter of release 1.1's hold
# buffers (7,394 in the lane, 4,020 at the top).
LANE_HOLD_BUFFERS_MAX ?= 1848
TOP_HOLD_BUFFERS_MAX ?= 1005
CELL_REPORT_RUN = CELL_ODB=$(1) CELL_CLOCK_PORTS='$(2)' CELL_REPORT=$(CHECKS)/cell_report_$(3).txt CELL_HOLD_MAX=$(4) \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/cell_report.tcl > $(CHECKS)/cell_report_$(3).log 2>&1 || \
  { grep -m1 "^FAIL\|^\[ERROR\|^Error" $(CHECKS)/cell_report_$(3).log; exit 1; }
.PHONY: cell-report
cell-report:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/cell_report_lane.txt $(CHECKS)/cell_report_top.txt
	@$(call CELL_REPORT_RUN,$(LANE_FINAL).odb,clk,lane,$(LANE_HOLD_BUFFERS_MAX))
	@$(call CELL_REPORT_RUN,$(TOP_RESULTS)/6_final.odb,clk axil_clk,top,$(TOP_HOLD_BUFFERS_MAX))
	cat $(CHECKS)/cell_report_lane.txt $(CHECKS)/cell_report_top.txt
	grep -h "hold buffers:" $(CHECKS)/cell_report_lane.log $(CHECKS)/cell_report_top.log

# hold slack on the flow's wire estimate against extraction at the fast
# corner, on each routed level: the basis of the flow's hold margins
HOLD_ESTIMATE_RUN = HOLD_LIB_FILES='$(2)' HOLD_ODB=$(1).odb HOLD_SPEF=$(1).spef HOLD_SDC=$(3) \
  HOLD_REPORT=$(CHECKS)/hold_estimate_$(4).txt PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/hold_estimate.tcl > $(CHECKS)/hold_estimate_$(4).log 2>&1 || \
  { grep -m1 "^FAIL\|^\[ERROR\|^Error" $(CHECKS)/hold_estimate_$(4).log; exit 1; }
.PHONY: hold-estimate
hold-estimate: views-lane
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/hold_estimate_lane.txt $(CHECKS)/hold_estimate_top.txt
	@$(call HOLD_ESTIMATE_RUN,$(LANE_FINAL),$(FAST_LANE_LIBS),constraints/chest_lane.sdc,lane)
	@$(call HOLD_ESTIMATE_RUN,$(TOP_RESULTS)/6_final,$(FAST_TOP_LIBS),constraints/chest.sdc,top)
	head -n 4 $(CHECKS)/hold_estimate_lane.txt $(CHECKS)/hold_estimate_top.txt

# the routed lane against a tenth of its own hold buffers
.PHONY: cell-report-case
cell-report-case:
	mkdir -p $(CHECKS)/cell_report_case
	@if CELL_ODB=$(LANE_FINAL).odb CELL_CLOCK_PORTS=clk CELL_REPORT=$(CHECKS)/cell_report_case/lane.txt CELL_HOLD_MAX=100 \
	    $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/cell_report.tcl > $(CHECKS)/cell_report_case/lane.log 2>&1; then \
	  echo "the hold buffer limit passed a lane over it"; exit 1; \
	fi
	@grep "^FAIL hold buffers" $(CHECKS)/cell_report_case/lane.log
	@echo "hold buffer limit refused the case"
