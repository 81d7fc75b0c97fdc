# scan shift and reset simulations
OWN := $(abspath $(BUILD))/own
CELL_MODELS := $(OWN)/models/cells.v $(OWN)/models/clock_gates.v
SCAN_MODELS := $(CELL_MODELS) $(abspath models/fakeram_256x128.v models/fakeregfile_32x46.v)
SCAN_LANE_STAGE ?= 6_final
SCAN_TOP_STAGE ?= 6_final
SCAN_LANE := $(OWN)/scan_lane
SCAN_TOP := $(OWN)/scan_top
SCAN_CASE := $(OWN)/scan_case
SCAN_TOP_CASE := $(OWN)/scan_top_case
WRITE_NETLIST = NETLIST_DROP_PORTS= NETLIST_REMOVE_CELLS='TAPCELL* FILLER* DECAP*' \
  $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_netlist.tcl

# cell models come from the kit's Liberty at run time and stay in the build
$(CELL_MODELS): $(SLOW_CELL_LIBS) scripts/scan_sim.py
	python3 scripts/scan_sim.py models --lib $(SLOW_CELL_LIBS) --out $(OWN)/models

.PHONY: scan-sim-lane scan-sim-top scan-sim-case scan-sim-top-case xprop-sim xprop-case signoff-own
scan-sim-lane: $(LANE_RESULTS)/$(SCAN_LANE_STAGE).odb $(CELL_MODELS)
	mkdir -p $(SCAN_LANE)
	NETLIST_ODB=$< NETLIST_FILE=$(SCAN_LANE)/chest_lane.v $(WRITE_NETLIST) > $(SCAN_LANE)/netlist.log
	python3 scripts/scan_sim.py bench --netlist $(SCAN_LANE)/chest_lane.v --model $(SCAN_MODELS) \
	  --top chest_lane --out $(SCAN_LANE)
	$(SIM_RUN) $(SCAN_LANE)/files.f scan_shift_tb $(SCAN_LANE)/sim.log "SCAN PASS"

# The top's chains run through the lanes, so the lane's netlist is read too.
# Eight lanes are too slow for the four-state run, so the top is compiled in
# two states and judged by the offset of the patterns alone.
scan-sim-top: $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb scan-sim-lane
	mkdir -p $(SCAN_TOP)
	NETLIST_ODB=$< NETLIST_FILE=$(SCAN_TOP)/chest.v $(WRITE_NETLIST) > $(SCAN_TOP)/netlist.log
	python3 scripts/scan_sim.py bench --netlist $(SCAN_TOP)/chest.v $(SCAN_LANE)/chest_lane.v \
	  --model $(SCAN_MODELS) --top chest --out $(SCAN_TOP) --two-state
	$(SIM_COMPILED_RUN) $(SCAN_TOP)/files.f scan_shift_tb $(SCAN_TOP)/sim.log "SCAN PASS"

# One flop of lane chain 2 is bypassed in a copy of the netlist. The chain
# trace must refuse the copy, and the bench built for the good netlist must
# fail on that chain alone.
scan-sim-case: scan-sim-lane
	mkdir -p $(SCAN_CASE)
	python3 scripts/scan_sim.py break --netlist $(SCAN_LANE)/chest_lane.v --top chest_lane --chain 2 \
	  --out $(SCAN_CASE)/chest_lane.v
	@if python3 scripts/scan_sim.py bench --netlist $(SCAN_CASE)/chest_lane.v --model $(SCAN_MODELS) \
	    --top chest_lane --out $(SCAN_CASE)/trace > $(SCAN_CASE)/trace.log; then \
	  echo "the chain trace passed a broken chain"; exit 1; \
	fi
	@grep "chain 2: broken" $(SCAN_CASE)/trace.log
	sed 's#.*/scan_lane/chest_lane.v$$#$(SCAN_CASE)/chest_lane.v#' $(SCAN_LANE)/files.f > $(SCAN_CASE)/files.f
	@if $(SIM_RUN) $(SCAN_CASE)/files.f scan_shift_tb $(SCAN_CASE)/sim.log "SCAN PASS" > /dev/null; then \
	  echo "the scan simulation passed a broken chain"; exit 1; \
	fi
	@grep "^chain 2: .*FAIL" $(SCAN_CASE)/sim.log
	@! grep "^chain [013]: .*FAIL" $(SCAN_CASE)/sim.log
	@echo "scan simulation refused the broken chain"

# the same on a flop of the top's own segment of chain 5, in the two-state run
scan-sim-top-case: scan-sim-top
	mkdir -p $(SCAN_TOP_CASE)
	python3 scripts/scan_sim.py break --netlist $(SCAN_TOP)/chest.v $(SCAN_LANE)/chest_lane.v --top chest \
	  --chain 5 --out $(SCAN_TOP_CASE)/chest.v
	@if python3 scripts/scan_sim.py bench --netlist $(SCAN_TOP_CASE)/chest.v $(SCAN_LANE)/chest_lane.v \
	    --model $(SCAN_MODELS) --top chest --out $(SCAN_TOP_CASE)/trace --two-state > $(SCAN_TOP_CASE)/trace.log; then \
	  echo "the chain trace passed a broken chain"; exit 1; \
	fi
	@grep "chain 5: broken" $(SCAN_TOP_CASE)/trace.log
	sed 's#.*/scan_top/chest.v$$#$(SCAN_TOP_CASE)/chest.v#' $(SCAN_TOP)/files.f > $(SCAN_TOP_CASE)/files.f
	@if $(SIM_COMPILED_RUN) $(SCAN_TOP_CASE)/files.f scan_shift_tb $(SCAN_TOP_CASE)/sim.log "SCAN PASS" > /dev/null; then \
	  echo "the scan simulation passed a broken chain"; exit 1; \
	fi
	@grep "^chain 5: .*FAIL" $(SCAN_TOP_CASE)/sim.log
	@! grep "^chain [0-46-7]: .*FAIL" $(SCAN_TOP_CASE)/sim.log
	@echo "scan simulation refused the broken chain"

# four-state reset simulation of the RTL
XPROP := $(OWN)/xprop
XPROP_CASE := $(OWN)/xprop_case
# the RTL that the run reads; the dwell revision's checks give its patched copy
XPROP_RTL_DIR ?= $(CURDIR)/rtl
XPROP_RTL := chest_pkg.sv $(filter-out chest_pkg.sv,$(notdir $(wildcard rtl/*.sv)))

# the case's copy of rtl/ is made by its recipe, so its files are named from rtl/
XPROP_FILES = $(addprefix $(1)/,$(XPROP_RTL)) \
  $(abspath tests/unit/ICGx2_ASAP7_75t_R.sv models/fakeram_256x128.v models/fakeregfile_32x46.v \
  tests/xprop/chest_xprop_tb.sv)

xprop-sim:
	mkdir -p $(XPROP)
	printf '%s\n' $(call XPROP_FILES,$(XPROP_RTL_DIR)) > $(XPROP)/files.f
	$(SIM_RUN) $(XPROP)/files.f chest_xprop_tb $(XPROP)/sim.log "XPROP PASS"

# a copy of the RTL whose pil_ready register has lost its reset
xprop-case:
	rm -rf $(XPROP_CASE)
	mkdir -p $(XPROP_CASE)
	cp -r rtl $(XPROP_CASE)/rtl
	patch -s -d $(XPROP_CASE) -p1 < tests/cases/xprop/pil_ready_no_reset.patch
	printf '%s\n' $(call XPROP_FILES,$(XPROP_CASE)/rtl) > $(XPROP_CASE)/files.f
	@if $(SIM_RUN) $(XPROP_CASE)/files.f chest_xprop_tb $(XPROP_CASE)/sim.log "XPROP PASS" > /dev/null; then \
	  echo "the reset simulation passed a register without reset"; exit 1; \
	fi
	@grep -m1 "unknown control output: pil_ready x" $(XPROP_CASE)/sim.log
	@echo "reset simulation refused the case"

signoff-own: scan-sim-lane scan-sim-case scan-sim-top scan-sim-top-case xprop-sim xprop-case
