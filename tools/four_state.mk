POPPY ?= poppy

# four-state run of the testbench from unknown registers: $(FOUR_STATE) FILE_LIST PLUSARGS...
FOUR_STATE = $(POPPY) sim --threads 1 --seed 1 --top colobus_me_tb -f

.PHONY: four-state
four-state:
	FOUR_STATE='$(FOUR_STATE)' scripts/four_state_check.sh
