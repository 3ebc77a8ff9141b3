# Team tool commands

# Synthesis
SYNTH_EXE := gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl -threads $(THREADS)
SYNTH_LINT = $(SYNTH_EXE) lint --rules chip --threads $(THREADS)

# Place and route, as a script or as the flow's OPENROAD_EXE
PNR_EXE := laypnr
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -exit
PNR_PATH := $(shell command -v $(PNR_EXE))

# Simulation
SIM_EXE := poppy
SIM = $(SIM_EXE) sim --threads $(THREADS)

# Equivalence of a netlist with the RTL, whose job file pins the threads
EQUIV_EXE := eqcheck
EQUIV = tools/equiv.sh

# Versions, one line each
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version
