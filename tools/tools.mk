# Tool command lines

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis runs tools/synth.tcl with settings from the environment
SYNTHESIZE = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Each layout stage is one Tcl script
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Options of the layout tool's own, which the flow's scripts take from this file
export FLOW_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# Simulation and equivalence, for test targets
SIMULATE = $(SIM_TOOL) sim
EQUIVALENCE = $(EQUIV_TOOL) --config

# Pictures of layouts, from the DEF
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
# Highlighting needs the GUI's session, still drawn off screen
DRAW_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS)

# Continuous integration and equivalence

# Synthesis that also keeps each stage's netlist for the equivalence checker
SYNTHESIZE_STAGES = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/equiv_synth.tcl

# Reference for the equivalence checker, elaborated from the RTL without optimization
REFERENCE = $(SYNTH_TOOL) ref

# Simulation runs for the project's own checks: a file list and a top
SIM_RUN = $(SIMULATE) -f $(1) --top $(2)
SIM_GATES_RUN = $(SIMULATE) -nospecify -f $(1) --top $(2)
