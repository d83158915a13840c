# Command lines of the team's tools, for the Makefile

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis of one level: $(SYNTHESIZE) LEVEL
SYNTHESIZE = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# One layout stage: $(LAYOUT) flow/slice/STAGE.tcl
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Routability estimate of the slice's global-routed database
ROUTABILITY = $(LAYOUT) tools/routability.tcl

# Equivalence of a netlist with the RTL: $(EQUIVALENCE) LEVEL NETLIST WORK_DIR [scan]
EQUIVALENCE = THREADS=$(THREADS) EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) sh tools/eqcheck.sh

# Simulation of the bench, four-state, from a file list: $(SIMULATE) -f LIST --top TOP
SIMULATE = $(POPPY) sim
