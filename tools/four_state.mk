POPPY ?= poppy

# four-state run of the testbench from unknown registers: $(FOUR_STATE) FILE_LIST PLUSARGS...
FOUR_STATE = $(POPPY) sim --threads 1 --seed 1 --top colobus_me_tb -f

.PHONY: four-state
four-state:
	FOUR_STATE='$(FOUR_STATE)' scripts/four_state_check.sh

# the same on a netlist, from the kit's cell models without their timing:
# $(FOUR_STATE_NETLIST) FILE_LIST PLUSARGS...
FOUR_STATE_NETLIST = $(POPPY) sim --threads 4 --build-threads 4 --seed 1 -nospecify --top colobus_me_tb -f
