GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck

.PHONY: equiv scan-shift

# equivalence of the last netlist with the RTL, in functional mode
# The prover refuses links and inputs beside its job, so it runs in the real
# path of the folder with every input one level below.
EQUIV_NETLIST ?= $(FLOW)/6_final.v
EQUIV_DIR := build/equiv
EQUIV_WALL ?= 1800

equiv: $(EQUIV_NETLIST)
	@test -f $(SYNTH)/stages/hints.lec || { echo "equiv: synthesis wrote no stages in $(SYNTH)/stages"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH)/stages $(EQUIV_DIR)/in/stages
	$(GATESYN) ref --top $(DESIGN) $$(tclsh tools/equiv_job.tcl libraries) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt --threads 4 -o $(EQUIV_DIR)/in/ref.v $(RTL) 2>&1 | tee $(EQUIV_DIR)/ref.log
	python3 scripts/drop_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	tclsh tools/equiv_job.tcl job $(EQUIV_WALL) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | grep -v "search is at work" | tee run.log

# scan shift through every chain of the last netlist
SCAN_NETLIST ?= $(FLOW)/6_final.v
SCAN_DIR := build/scan
SCAN_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v

scan-shift: $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)
	flops=$$(python3 scripts/scan_netlist.py $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v) && \
	$(POPPY) sim --threads 4 --build-threads 4 --seed 1 -nospecify --top scan_shift_tb \
		$(SCAN_MODELS) $(wildcard tb/macros/*.sv) $(SCAN_DIR)/netlist.v tests/scan/scan_shift_tb.sv \
		+scan_flops=$$flops 2>&1 | tee $(SCAN_DIR)/scan_shift.log
