GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: tools/synth.tcl NETLIST REPORT_FOLDER SOURCES...
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# one stage of the layout: flow/STAGE.tcl
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -no_init -no_splash -exit

