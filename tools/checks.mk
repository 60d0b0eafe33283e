GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck

.PHONY: equiv scan-shift

# equivalence of the last netlist with the RTL, in functional mode
# The prover refuses links and inputs beside its job, so it runs in the real
# path of the folder with every input one level below. The proof goes in two
# steps: the RTL against the synthesized netlist, with the stages of synthesis
# as hints, then the synthesized netlist against the last one. Taken at once,
# on revision 4.0's layout, the prover ended INCONCLUSIVE without a relation
# between the registers, where each step alone ends EQUIVALENT; only exit 0 of
# both passes.
EQUIV_NETLIST ?= $(FLOW)/6_final.v
EQUIV_SYNTH ?= $(SYNTH)
EQUIV_RTL ?= $(RTL)
EQUIV_DIR := build/equiv
EQUIV_WALL ?= 1800

.PHONY: equiv-synth equiv-final equiv-negative
equiv: equiv-synth equiv-final

equiv-synth: $(EQUIV_SYNTH)/$(DESIGN).v
	$(call equivalence,$(EQUIV_SYNTH)/$(DESIGN).v,$(EQUIV_SYNTH),$(EQUIV_RTL),$(EQUIV_DIR)/synth)

equiv-final: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(DESIGN).v equiv-synth
	$(call netlist_equivalence,$(EQUIV_SYNTH)/$(DESIGN).v,$(EQUIV_NETLIST),$(EQUIV_DIR)/synth,$(EQUIV_DIR)/final)

# the second step on a copy of the last netlist with one gate's function
# changed, which must not pass
equiv-negative: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(DESIGN).v tests/cases/equiv/swapped_gate.sed equiv-synth
	mkdir -p $(EQUIV_DIR)
	sed -f tests/cases/equiv/swapped_gate.sed $(EQUIV_NETLIST) > $(EQUIV_DIR)/swapped_gate.v
	test "$$(diff $(EQUIV_NETLIST) $(EQUIV_DIR)/swapped_gate.v | grep -c '^>')" = 1
	! $(MAKE) --no-print-directory equiv-pair EQUIV_PAIR_GOLDEN=$(EQUIV_SYNTH)/$(DESIGN).v \
		EQUIV_PAIR_CANDIDATE=$(EQUIV_DIR)/swapped_gate.v EQUIV_PAIR_OUT=$(EQUIV_DIR)/negative
	grep -q "Verdict: NOT EQUIVALENT\|Found difference" $(EQUIV_DIR)/negative/run.log

.PHONY: equiv-pair
equiv-pair:
	$(call netlist_equivalence,$(EQUIV_PAIR_GOLDEN),$(EQUIV_PAIR_CANDIDATE),$(EQUIV_DIR)/synth,$(EQUIV_PAIR_OUT))

# $(call equivalence,NETLIST,SYNTHESIS_FOLDER,RTL,OUT)
define equivalence
	@test -f $(2)/stages/hints.lec || { echo "equiv: synthesis wrote no stages in $(2)/stages"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)/in
	cp -r $(2)/stages $(4)/in/stages
	$(GATESYN) ref --top $(DESIGN) $$(tclsh tools/equiv_job.tcl libraries) --remove-port scan_out \
		--findings $(4)/in/findings.txt --threads 4 -o $(4)/in/ref.v $(3) 2>&1 | tee $(4)/ref.log
	python3 scripts/drop_port.py $(1) $(4)/in/netlist.v scan_out
	tclsh tools/equiv_job.tcl job $(EQUIV_WALL) > $(4)/job.yaml
	cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml 2>&1 | grep -v "search is at work" | tee run.log
endef

# $(call netlist_equivalence,GOLDEN_NETLIST,CANDIDATE_NETLIST,RTL_STEP_FOLDER,OUT)
# The macros are compared at their pins as in the RTL step, whose box list it reuses.
define netlist_equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(3)/in/ref.v.boxes $(4)/in/ref.v.boxes
	python3 scripts/drop_port.py $(1) $(4)/in/ref.v scan_out
	python3 scripts/drop_port.py $(2) $(4)/in/netlist.v scan_out
	tclsh tools/equiv_job.tcl job $(EQUIV_WALL) nohints > $(4)/job.yaml
	cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml 2>&1 | grep -v "search is at work" | tee run.log
endef

# scan shift through every chain of the last netlist
SCAN_NETLIST ?= $(FLOW)/6_final.v
SCAN_DIR := build/scan
SCAN_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v

scan-shift: $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

# $(call scan_shift,NETLIST,OUT)
define scan_shift
	mkdir -p $(2)
	flops=$$(python3 scripts/scan_netlist.py $(1) $(2)/netlist.v) && \
	$(POPPY) sim --threads 4 --build-threads 4 --seed 1 -nospecify --top scan_shift_tb \
		$(SCAN_MODELS) $(wildcard tb/macros/*.sv) $(2)/netlist.v tests/scan/scan_shift_tb.sv \
		+scan_flops=$$flops 2>&1 | tee $(2)/scan_shift.log
endef
