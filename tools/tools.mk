# Tool commands

THREADS ?= 8

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route, also for the layout flow and the layout checks
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) TOOL_HOOKS=$(abspath tools/pnr_hooks.tcl)

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
