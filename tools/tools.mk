# synthesis, place and route, simulation and equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# the place-and-route tool runs the stock flow's scripts and the hooks;
# PNR_HOOKS defines the procedures that stand for its own commands
PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_HOOKS=$(PNR_HOOKS)

# equivalence of a netlist with its RTL, by a reference and a job file
EQUIV = python3 tools/equiv.py

# four-state simulation of a file list: $(SIM_RUN) FILELIST TOP LOG PASSLINE
SIM_RUN = bash tools/sim.sh

# two-state compiled simulation, random start: $(SIM_COMPILED_RUN) FILELIST TOP LOG PASSLINE
SIM_COMPILED_RUN = bash tools/sim_compiled.sh
