GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: tools/synth.tcl NETLIST REPORT_FOLDER SOURCES...
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# one stage of the layout: flow/STAGE.tcl
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -no_init -no_splash -exit

# a testbench run with monitors of its own: $(SIMULATE_BENCH) FILE_LIST PLUSARGS...
SIMULATE_BENCH = $(POPPY) sim --threads 4 --build-threads 4 --seed 1 --top colobus_me_tb -f

# a testbench run of a netlist that writes the switching activity of the design:
# $(call simulate_activity,ACTIVITY,FILE_LIST,PLUSARGS)
simulate_activity = $(POPPY) sim --threads 4 --build-threads 4 --seed 1 -nospecify --top colobus_me_tb \
	--activity-scope colobus_me_tb.dut --activity $(1) -f $(2) $(3)
