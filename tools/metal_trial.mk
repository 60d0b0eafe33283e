# The trial's netlist against the RTL, and a copy whose loads skip the second spare inverter,
# which must fail. The prover can end the copy's run without a trace (exit 2), so every verdict
# but equivalence counts as that failure.
METAL_TRIAL ?= build/metal_trial
METAL_TRIAL_NETLIST ?= $(METAL_TRIAL)/metal_trial.v
METAL_TRIAL_EQUIV ?= $(METAL_TRIAL)/equiv

.PHONY: metal-trial-equiv metal-trial-equiv-negative
metal-trial-equiv: $(METAL_TRIAL_NETLIST)
	$(call equivalence,$<,$(SYNTH),$(RTL),$(METAL_TRIAL_EQUIV))

metal-trial-equiv-negative: $(METAL_TRIAL)/metal_trial.v tests/cases/metal_trial/one_inverter.sed
	sed -f tests/cases/metal_trial/one_inverter.sed $< > $(METAL_TRIAL)/one_inverter.v
	test "$$(diff $< $(METAL_TRIAL)/one_inverter.v | grep -c '^>')" = 1
	! $(MAKE) --no-print-directory metal-trial-equiv METAL_TRIAL_NETLIST=$(METAL_TRIAL)/one_inverter.v \
		METAL_TRIAL_EQUIV=$(METAL_TRIAL)/equiv_one_inverter > $(METAL_TRIAL)/one_inverter.log 2>&1
	grep -F 'Verdict: ' $(METAL_TRIAL)/equiv_one_inverter/run.log | grep -v -F 'Verdict: EQUIVALENT '
