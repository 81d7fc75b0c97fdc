# equivalence of the placed lane with its RTL
LANE_EQUIV := $(abspath $(BUILD))/chest_lane/equiv
.PHONY: equiv-lane
equiv-lane: place-lane
	mkdir -p $(LANE_EQUIV)
	NETLIST_ODB=$(LANE_RESULTS)/3_place.odb NETLIST_FILE=$(LANE_EQUIV)/chest_lane.v NETLIST_DROP_PORTS='scan_out*' \
	  NETLIST_REMOVE_CELLS='TAPCELL*' $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_netlist.tcl
	$(EQUIV) --work $(LANE_EQUIV)/check --top chest_lane --netlist $(LANE_EQUIV)/chest_lane.v \
	  --stages $(LANE_RESULTS)/stages --clock clk --constant scan_en=0 --remove-port scan_out \
	  --threads $(NUM_CORES) --lib $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(addprefix --define ,$(LANE_DEFINES)) -- $(LANE_RTL)

# Equivalence of the routed top with its RTL, the lanes compared at their
# pins. The lanes' scan inputs are tied in the RTL and driven by the chains in
# the netlist, so a copy of the netlist ties them too.
TOP_EQUIV := $(abspath $(BUILD))/chest/equiv
TOP_EQUIV_RTL := $(filter-out rtl/chest_lane% rtl/chest_sram% rtl/chest_regfile%,$(TOP_RTL))
.PHONY: equiv-top
equiv-top: final-top
	mkdir -p $(TOP_EQUIV)
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_FILE=$(TOP_EQUIV)/chest_routed.v NETLIST_DROP_PORTS='scan_out*' \
	  NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) \
	  flow/scripts/write_netlist.tcl
	python3 scripts/tie_block_pins.py --netlist $(TOP_EQUIV)/chest_routed.v --pin scan_in --width 4 --count 8 \
	  --out $(TOP_EQUIV)/chest.v
	$(EQUIV) --work $(TOP_EQUIV)/check --top chest --netlist $(TOP_EQUIV)/chest.v \
	  --stages $(TOP_RESULTS)/stages --clock clk --clock axil_clk --constant scan_en=0 --constant test_mode=0 \
	  --remove-port scan_out --threads $(NUM_CORES) --wall 1200 \
	  --lib $(SLOW_CELL_LIBS) $(LANE_VIEWS)/chest_lane_slow.lib -- $(TOP_EQUIV_RTL)

# placed lanes with known faults, which the placement checks must refuse
PLACEMENT_CASE := tests/cases/placement_bad
PLACEMENT_CASE_OUT := $(abspath $(BUILD))/placement_case
PLACEMENT_FAULTS := macro_outside macro_overlap macro_unfixed supply_open
.PHONY: check-placement-case
check-placement-case: place-lane
	mkdir -p $(PLACEMENT_CASE_OUT)
	for fault in $(PLACEMENT_FAULTS); do \
	  CASE_ODB=$(LANE_RESULTS)/3_place.odb CASE_FAULT=$$fault CASE_OUT=$(PLACEMENT_CASE_OUT)/$$fault.odb \
	    $(PNR_EXE) -exit -no_splash $(PLACEMENT_CASE)/damage.tcl > $(PLACEMENT_CASE_OUT)/$$fault.damage.log || exit 1; \
	done
	CHECK_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' CHECK_MODE=func LANE_RESULTS=$(LANE_RESULTS) \
	  CHECK_RUN='$(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/placement_checks.tcl' \
	  bash scripts/placement_case.sh $(PLACEMENT_CASE_OUT) \
	    "3_place $(PLACEMENT_CASE)/unconstrained.sdc check_setup" \
	    "3_place $(PLACEMENT_CASE)/unmatched.sdc warnings while reading the constraints" \
	    "macro_outside constraints/chest_lane.sdc outside the die" \
	    "macro_overlap constraints/chest_lane.sdc placement: DPL" \
	    "macro_unfixed constraints/chest_lane.sdc not fixed" \
	    "supply_open constraints/chest_lane.sdc supply pins unconnected"

# unit testbenches on cases with one expected word changed, but for the
# latency bench, which reads no case files
UNIT_BENCHES := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))
UNIT_EXPECTED := chest_lane_covariance=bins.hex chest_lane_intake=expect.hex chest_lane_output=est.hex \
  chest_phase_fit=fits.hex@msb chest_solver=writes.hex
.PHONY: check-unit-case
check-unit-case:
	for bench in $(filter-out chest_lane_latency,$(UNIT_BENCHES)); do \
	  file=; \
	  for entry in $(UNIT_EXPECTED); do \
	    case $$bench in $${entry%%=*}*) file=$${entry#*=};; esac; \
	  done; \
	  [ -n "$$file" ] || { echo "no expected file is named for $$bench"; exit 1; }; \
	  bash scripts/unit_case.sh $$bench $$file $(BUILD)/unit_case || exit 1; \
	done

# The latency bench with every estimate held one cycle, which the rotation's
# latency assertion must refuse. It builds in a copy, because the passing run
# of the same bench may build beside it.
LATENCY_CASE := $(abspath $(BUILD))/unit_case/chest_lane_latency
.PHONY: check-unit-latency-case
check-unit-latency-case:
	rm -rf $(LATENCY_CASE)
	mkdir -p $(LATENCY_CASE)/tests
	cp -r rtl models $(LATENCY_CASE)/
	cp -r tests/unit $(LATENCY_CASE)/tests/
	@if $(LATENCY_CASE)/tests/unit/run.sh chest_lane_latency 1 +late > $(LATENCY_CASE)/run.out 2>&1; then \
	  tail -n 5 $(LATENCY_CASE)/run.out; \
	  echo "chest_lane_latency passed with late estimates"; exit 1; \
	fi
	@grep -m 1 "Assertion failed in .*estimate_latency_check" $(LATENCY_CASE)/run.out || \
	  { tail -n 5 $(LATENCY_CASE)/run.out; echo "chest_lane_latency failed without the latency assertion"; exit 1; }
	@echo "chest_lane_latency refused late estimates"

# continuous integration
# Every step reports, pass or fail, and a step whose input failed counts as
# failed. The steps run side by side, so each tool is held to its own cores.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
SIGNOFF_JOBS ?= 4
CI_STEP = bash scripts/ci_step.sh $(CI_DIR)
# The flow's targets hand several stages to one make call, which must then
# run them in order, so the steps call make without the job server.
CI_MAKE = $(MAKE) --no-print-directory -j1
CI_STEPS := model $(addprefix unit-,$(UNIT_BENCHES)) unit-case unit-latency-case signoff-lane signoff-top \
  synth-lane floorplan-lane global-place-lane place-lane check-placement-lane check-placement-case \
  check-floorplan-lane check-floorplan-case equiv-lane early-lane cts-lane route-lane final-lane views-lane \
  synth-top early-top

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps
	@bash scripts/ci_summary.sh $(CI_DIR) $(CI_STEPS)

# longest chains first
ci-steps: ci-signoff-lane ci-signoff-top ci-early-top ci-early-lane ci-equiv-lane ci-check-placement-lane \
  ci-check-placement-case ci-check-floorplan-lane ci-check-floorplan-case ci-model \
  $(addprefix ci-unit-,$(UNIT_BENCHES)) ci-unit-case ci-unit-latency-case

# model and units
ci-model:
	@$(CI_STEP) model --show 1 -- python3 -m pytest -q -p no:cacheprovider tests/model

$(addprefix ci-unit-,$(UNIT_BENCHES)): ci-unit-%:
	@$(CI_STEP) unit-$* -- tests/unit/run.sh $*

ci-unit-case:
	@$(CI_STEP) unit-case -- $(CI_MAKE) check-unit-case

ci-unit-latency-case:
	@$(CI_STEP) unit-latency-case --show 2 -- $(CI_MAKE) check-unit-latency-case

# sign-off of the sources
ci-signoff-lane:
	@$(CI_STEP) signoff-lane --show 14 -- signoff run signoff/chest_lane.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-chest_lane

ci-signoff-top:
	@$(CI_STEP) signoff-top --show 14 -- signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-chest

# lane flow through placement
ci-synth-lane:
	@$(CI_STEP) synth-lane -- $(CI_MAKE) synth-lane

ci-floorplan-lane: ci-synth-lane
	@$(CI_STEP) floorplan-lane --after synth-lane -- $(CI_MAKE) floorplan-lane

ci-global-place-lane: ci-floorplan-lane
	@$(CI_STEP) global-place-lane --after floorplan-lane -- $(CI_MAKE) global-place-lane

ci-place-lane: ci-global-place-lane
	@$(CI_STEP) place-lane --after global-place-lane -- $(CI_MAKE) place-lane

ci-check-placement-lane: ci-place-lane
	@$(CI_STEP) check-placement-lane --after place-lane -- $(CI_MAKE) check-placement-lane

ci-check-placement-case: ci-place-lane
	@$(CI_STEP) check-placement-case --after place-lane --show 6 -- $(CI_MAKE) check-placement-case

ci-check-floorplan-lane: ci-place-lane
	@$(CI_STEP) check-floorplan-lane --after place-lane -- $(CI_MAKE) check-floorplan-lane

ci-check-floorplan-case:
	@$(CI_STEP) check-floorplan-case --show 1 -- $(CI_MAKE) check-floorplan-case

ci-equiv-lane: ci-place-lane
	@$(CI_STEP) equiv-lane --after place-lane --show 1 -- $(CI_MAKE) equiv-lane

ci-early-lane: ci-place-lane
	@$(CI_STEP) early-lane --after place-lane --show 14 -- signoff run signoff/chest_lane.toml \
	  --early $(LANE_RESULTS)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-chest_lane.early

# the lane's clock tree, routing and GDS
ci-cts-lane: ci-place-lane
	@$(CI_STEP) cts-lane --after place-lane -- $(CI_MAKE) cts-lane

ci-route-lane: ci-cts-lane
	@$(CI_STEP) route-lane --after cts-lane -- $(CI_MAKE) route-lane

ci-final-lane: ci-route-lane
	@$(CI_STEP) final-lane --after route-lane -- $(CI_MAKE) final-lane

# the top is synthesized on the routed lane's views, and not placed
ci-views-lane: ci-final-lane
	@$(CI_STEP) views-lane --after final-lane -- $(CI_MAKE) views-lane

ci-synth-top: ci-views-lane
	@$(CI_STEP) synth-top --after views-lane -- $(CI_MAKE) synth-top

ci-early-top: ci-synth-top
	@$(CI_STEP) early-top --after synth-top --show 14 -- signoff run signoff/chest.toml \
	  --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-chest.early
