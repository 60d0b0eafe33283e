DESIGN := colobus_me
# The layout runs at 6 threads. The router's result depends on the count, so a layout repeats
# only at the same count.
override NUM_THREADS := 6
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --release for the release bars in the same run
SIGNOFF_FLAGS ?=
export NUM_THREADS FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

SYNTH := build/synth
FLOW := build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl
HANDOFF := build/handoff
CORNERS := SS TT FF
MODES := func shift
# the speed grades' configurations, and the constraints of the hand-off: each grade's
# functional mode (func at 673 ps, func_1600 at 625 ps) and scan shift
CONFIGS := $(DESIGN) $(DESIGN)_1600
VIEW_MODES := func func_1600 shift
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FINAL := $(FLOW)/7_eco
EQUIV_NETLIST := $(FINAL).v
SCAN_NETLIST := $(FINAL).v

# the project's own checks that make signoff runs beside the sign-off command
OWN_CHECKS := check-floorplan check-final-floorplan check-abstract check-abstract-negative check-vt stall-paths stall-paths-negative \
	memory-clocks-negative
OWN_CHECKS += check-spares check-spares-negative check-grades check-grades-negative scan-enable scan-enable-negative \
	boundary-table-negative
ifneq ($(wildcard tools/checks.mk),)
OWN_CHECKS += scan-shift equiv equiv-negative four-state
endif
ifneq ($(wildcard tools/four_state.mk),)
OWN_CHECKS += four-state-netlist four-state-netlist-negative
endif

# a stage runs when the hash of its inputs changes (scripts/stamp.sh)
STAMP = @scripts/stamp.sh $@ $(filter-out FORCE,$^)
layout = mkdir -p $(FLOW)/logs $(FLOW)/reports && $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(FLOW)/logs/$(1).log

.PHONY: all synth floorplan place cts route power hold recover finish eco gds picture congestion handoff \
	check-floorplan check-final-floorplan check-abstract check-abstract-negative check-vt stall-paths stall-paths-negative memory-clocks-negative clock-figures own-checks signoff signoff-early released-figures clean FORCE \
	power-units power-units-negative load-rates load-rates-negative power-plan power-plan-negative \
	lockstep lockstep-negative power-synth power-synth-negative

all: finish

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOW)/2_3_pdn.odb
place: $(FLOW)/3_place.odb
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
power: $(FLOW)/5_power.odb
hold: $(FLOW)/5_hold.odb
recover: $(FLOW)/5_recover.odb
eco: $(FINAL).odb
finish gds: $(FINAL).gds
picture: $(FLOW)/layout.png $(FLOW)/grid.png
congestion: $(FLOW)/congestion.png
handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF)/logs/boundary.rst

# synthesis
$(SYNTH)/synth.sum: FORCE $(RTL) design.json tools/synth.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/synth.sum
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $@ $(SYNTH) $(RTL) 2>&1 | tee $(SYNTH)/synth.log

# floorplan, scan flops and power grid
$(FLOW)/floorplan.sum: FORCE $(SYNTH)/$(DESIGN).v flow/floorplan.tcl flow/released_floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/floorplan.sum
	$(call layout,floorplan)

$(FLOW)/scan_swap.sum: FORCE $(FLOW)/2_1_floorplan.odb flow/scan_swap.tcl $(SETTINGS)
	$(STAMP)

$(FLOW)/2_2_scan.odb: $(FLOW)/scan_swap.sum
	$(call layout,scan_swap)

$(FLOW)/pdn.sum: FORCE $(FLOW)/2_2_scan.odb flow/pdn.tcl $(SETTINGS)
	$(STAMP)

$(FLOW)/2_3_pdn.odb: $(FLOW)/pdn.sum
	$(call layout,pdn)

# placement and scan chains
$(FLOW)/place.sum: FORCE $(FLOW)/2_3_pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/3_place.odb $(FLOW)/3_place.def $(FLOW)/reports/spares.txt &: $(FLOW)/place.sum
	$(call layout,place)

# clock tree
$(FLOW)/cts.sum: FORCE $(FLOW)/3_place.odb flow/cts.tcl flow/memory_clocks.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/4_cts.odb: $(FLOW)/cts.sum
	$(call layout,cts)

# routing
$(FLOW)/route.sum: FORCE $(FLOW)/4_cts.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/5_route.odb $(FLOW)/5_route.spef &: $(FLOW)/route.sum
	$(call layout,route)

# power recovery on the routed design, before the hold repair
$(FLOW)/power.sum: FORCE $(FLOW)/5_route.odb $(FLOW)/5_route.spef flow/power.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/5_power.odb $(FLOW)/5_power.spef $(FLOW)/reports/power.txt &: $(FLOW)/power.sum
	$(call layout,power)

# the single hold repair on the extracted route
$(FLOW)/hold.sum: FORCE $(FLOW)/5_power.odb $(FLOW)/5_power.spef flow/hold.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/5_hold.odb $(FLOW)/5_hold.spef &: $(FLOW)/hold.sum
	$(call layout,hold)

# hold cells that no path needs, taken back on the routed design
$(FLOW)/recover.sum: FORCE $(FLOW)/5_hold.odb $(FLOW)/5_hold.spef flow/recover.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/5_recover.odb $(FLOW)/reports/recover.txt &: $(FLOW)/recover.sum
	$(call layout,recover)

# fill, final views and GDS
$(FLOW)/finish.sum: FORCE $(FLOW)/5_recover.odb flow/finish.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef &: $(FLOW)/finish.sum
	$(call layout,finish)

# scripted fixes on the routed database, the last stage of the layout
$(FLOW)/eco.sum: FORCE $(FLOW)/6_final.odb $(FLOW)/6_final.spef flow/eco.tcl flow/signoff_fixes.tcl flow/memory_clocks.tcl \
		$(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

# When the stage changes nothing it copies the SPEF, and the copy keeps the
# date of the original. It is touched, or the group would stay older than its
# stamp and every later call of make would run the stage again.
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef &: $(FLOW)/eco.sum
	$(call layout,eco)
	touch $(FINAL).spef

$(FLOW)/gds.sum: FORCE $(FINAL).def flow/gds_merge.py
	$(STAMP)

$(FINAL).gds: $(FLOW)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(FINAL).def $@ $(LEFS) $(CELL_GDS)

# pictures of the floorplan and of the power grid
$(FLOW)/layout.png $(FLOW)/grid.png &: $(FINAL).def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(FINAL).def $(FLOW)/layout.png $(FLOW)/grid.png $(LEFS)

# Hand-off views of the final layout and their read-back in build/handoff.
# $(call views,FOLDER,LAYOUT,RUNNER) writes the rules. RUNNER names the function that runs a view
# script on that layout.
view_script = $(LAYOUT) flow/$(1).tcl
define views
$(1)/$(DESIGN).gds: $(2).gds
	mkdir -p $(1)
	cp $$< $$@

$(1)/$(DESIGN).lef: $(2).odb flow/abstract.tcl $(SETTINGS) $(VIEW_SCRIPTS)
	mkdir -p $(1)/logs && $$(call $(3),abstract) 2>&1 | tee $(1)/logs/abstract.log

$(1)/$(DESIGN).v: $(2).odb flow/netlist.tcl $(SETTINGS) $(VIEW_SCRIPTS)
	mkdir -p $(1)/logs && $$(call $(3),netlist) 2>&1 | tee $(1)/logs/netlist.log

$(1)/$(DESIGN).spef: $(2).spef
	mkdir -p $(1)
	cp $$< $$@

$(1)/$(DESIGN)_%.sdc: $(2).odb $(2).spef constraints/%.sdc constraints/boundary.sdc flow/sdc.tcl $(SETTINGS) $(VIEW_SCRIPTS)
	mkdir -p $(1)/logs && SDC_MODE=$$* $$(call $(3),sdc) 2>&1 | tee $(1)/logs/sdc_$$*.log

# Each corner is written from a copy of the mode's constraints without the
# driving cell on the inputs, which the model would count into every arc.
$(1)/liberty/boundary.sdc: constraints/boundary.sdc
	mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@

$(1)/liberty/func.sdc $(1)/liberty/shift.sdc: $(1)/liberty/%.sdc: constraints/%.sdc $(1)/liberty/boundary.sdc
	cp $$< $$@

$(1)/$(DESIGN)_%.lib: $(2).odb $(2).spef $(1)/liberty/func.sdc flow/liberty.tcl $(SETTINGS) $(VIEW_SCRIPTS)
	mkdir -p $(1)/logs && LIBERTY_MODE=func LIBERTY_CORNER=$$* LIBERTY_SDC=$(1)/liberty/func.sdc $$(call $(3),liberty) \
		2>&1 | tee $(1)/logs/liberty_$$*.log

# The functional views hold scan_en at 0, so only the shift views carry its arcs.
$(1)/$(DESIGN)_shift_%.lib: $(2).odb $(2).spef $(1)/liberty/shift.sdc flow/liberty.tcl $(SETTINGS) $(VIEW_SCRIPTS)
	mkdir -p $(1)/logs && LIBERTY_MODE=shift LIBERTY_CORNER=$$* LIBERTY_SDC=$(1)/liberty/shift.sdc $$(call $(3),liberty) \
		2>&1 | tee $(1)/logs/liberty_shift_$$*.log

# read-back of every view by the open tools that the chip reads it with
$(1)/logs/read_lef.log: $(1)/$(DESIGN).lef $(1)/$(DESIGN).v $(2).def scripts/read_lef.tcl scripts/readback.tcl scripts/results.tcl $(SETTINGS)
	READ_LEF=$$< READ_NETLIST=$(1)/$(DESIGN).v READ_DEF=$(2).def \
		$(OPENROAD) -no_init -no_splash -exit scripts/read_lef.tcl 2>&1 | tee $$@.part
	mv $$@.part $$@

$(1)/logs/read_gds.log: $(1)/$(DESIGN).gds $(1)/$(DESIGN).lef scripts/read_gds.py
	$(PYTHON_EXE) scripts/read_gds.py $(PLATFORM)/KLayout/asap7.lyt $$< $(1)/$(DESIGN).lef $(DESIGN) 2>&1 | tee $$@.part
	mv $$@.part $$@

$(1)/logs/read_liberty_%.log: $(1)/$(DESIGN)_%.lib $(1)/$(DESIGN).v scripts/read_liberty.tcl scripts/readback.tcl scripts/results.tcl $(SETTINGS)
	READ_LIBERTY=$$< READ_MODE=$$(if $$(filter shift_%,$$*),shift,func) READ_NETLIST=$(1)/$(DESIGN).v READ_TOP=$(1)/logs/liberty_top_$$*.v \
		$(STA) -no_init -no_splash -exit scripts/read_liberty.tcl 2>&1 | tee $$@.part
	mv $$@.part $$@

# The parasitics are read with the functional constraints only, which is
# enough to check them and saves a minute.
$(1)/logs/read_timing_%.log: $(1)/$(DESIGN).v $(1)/$(DESIGN).spef $(1)/$(DESIGN)_%.sdc \
		scripts/read_timing.tcl scripts/readback.tcl scripts/results.tcl $(SETTINGS)
	READ_NETLIST=$$< READ_SPEF=$$(if $$(filter func%,$$*),$(1)/$(DESIGN).spef) READ_SDC=$(1)/$(DESIGN)_$$*.sdc \
		$(STA) -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/read_timing.tcl 2>&1 | tee $$@.part
	mv $$@.part $$@

# boundary timing of the Liberty views, for the integration notes, with scan_en from the shift views
$(1)/logs/boundary.rst: $(foreach corner,$(CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_shift_$(corner).lib) \
		scripts/boundary_table.py signoff/$(DESIGN).limits.toml
	$(PYTHON_EXE) scripts/boundary_table.py signoff/$(DESIGN).limits.toml $(foreach corner,$(CORNERS),$(1)/$(DESIGN)_$(corner).lib) \
		--shift $(foreach corner,$(CORNERS),$(1)/$(DESIGN)_shift_$(corner).lib) > $$@.part
	mv $$@.part $$@

# file, size and digest of every view, once all have been read back
$(1)/MANIFEST.txt: $(call view_files,$(1)) $(call readback_files,$(1))
	cd $(1) && printf '%-24s %10s  %s\n' file bytes sha256 > MANIFEST.txt.part && \
	for view in $$(notdir $(call view_files,$(1))); do \
		size=$$$$(stat -c %s $$$$view) && sum=$$$$(sha256sum < $$$$view | cut -d' ' -f1) && \
		printf '%-24s %10s  %s\n' $$$$view $$$$size $$$$sum >> MANIFEST.txt.part || exit 1; \
	done
	mv $$@.part $$@
endef
view_files = $(1)/$(DESIGN).gds $(1)/$(DESIGN).lef $(1)/$(DESIGN).v $(1)/$(DESIGN).spef $(1)/$(DESIGN)_spares.txt \
	$(foreach mode,$(VIEW_MODES),$(1)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_shift_$(corner).lib)
readback_files = $(1)/logs/read_lef.log $(1)/logs/read_gds.log \
	$(foreach corner,$(CORNERS),$(1)/logs/read_liberty_$(corner).log $(1)/logs/read_liberty_shift_$(corner).log) \
	$(foreach mode,$(VIEW_MODES),$(1)/logs/read_timing_$(mode).log)
VIEW_SCRIPTS :=
$(eval $(call views,$(HANDOFF),$(FINAL),view_script))

# the boundary table with the functional views given as the shift ones, which hold scan_en and
# must fail for want of its arcs
FUNC_VIEWS = $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
.PHONY: boundary-table-negative
boundary-table-negative: $(FUNC_VIEWS) scripts/boundary_table.py signoff/$(DESIGN).limits.toml
	mkdir -p $(HANDOFF)/logs
	! $(PYTHON_EXE) scripts/boundary_table.py signoff/$(DESIGN).limits.toml $(FUNC_VIEWS) --shift $(FUNC_VIEWS) \
		> $(HANDOFF)/logs/boundary_negative.txt 2>&1
	grep -q 'scan_en without timing arcs in mode shift$$' $(HANDOFF)/logs/boundary_negative.txt
	@echo "PASS the functional views as shift views fail as they must: $$(cat $(HANDOFF)/logs/boundary_negative.txt)"

# congestion picture: the design with its clock tree, routed globally by the
# open tools with the route stage's settings
$(FLOW)/4_cts.def: $(FLOW)/4_cts.odb flow/congestion_def.tcl
	$(LAYOUT) flow/congestion_def.tcl

$(FLOW)/congestion.png: $(FLOW)/4_cts.def flow/congestion.tcl $(SETTINGS)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$< CONGESTION_PNG=$@ $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/congestion.tcl \
		2>&1 | tee $(FLOW)/logs/congestion.log

# outline, pins and reserve bands of a release, written once by hand from its
# floorplan database and read by every later floorplan
RELEASED_NAME ?= release 1.0
released-figures:
	@test -f "$(RELEASED_DB)" || { echo "released-figures: RELEASED_DB names no floorplan database"; exit 1; }
	RELEASED_DB=$(RELEASED_DB) RELEASED_NAME="$(RELEASED_NAME)" RELEASED_FIGURES=flow/released_floorplan.tcl \
		$(LAYOUT) scripts/write_released_floorplan.tcl

# own checks and the early sign-off on the placed design
check-floorplan: $(FLOW)/3_place.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-final-floorplan: $(FINAL).def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# outline and pins of the abstract against the released ones
check-abstract: $(HANDOFF)/$(DESIGN).lef
	CHECK_LEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# the same on a copy of the abstract with cb_tdata[0] one track higher, which
# it must fail on that pin alone
check-abstract-negative: $(HANDOFF)/$(DESIGN).lef tests/cases/released_outline/moved_pin.sed
	mkdir -p $(HANDOFF)/logs
	sed -f tests/cases/released_outline/moved_pin.sed $< > $(HANDOFF)/logs/moved_pin.lef
	! CHECK_LEF=$(HANDOFF)/logs/moved_pin.lef $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(HANDOFF)/logs/check_abstract_negative.log 2>&1
	grep -q '^MISS abstract: cb_tdata\[0\] at M4 0 43248 84 43272, released M4 0 43200 84 43224$$' $(HANDOFF)/logs/check_abstract_negative.log
	grep -q '^MISS abstract: 415 pins against 415 of release 1.0 (0 missing, 0 not released, 1 moved)$$' $(HANDOFF)/logs/check_abstract_negative.log

# spare cells of the final layout against the list that the placement stage writes
SPARES_LIST := $(FLOW)/reports/spares.txt

.PHONY: check-spares check-spares-negative spare-list check-grades check-grades-negative setup-paths
check-spares: $(FINAL).def $(SPARES_LIST) scripts/check_spares.tcl
	CHECK_DEF=$(FINAL).def SPARES_LIST=$(SPARES_LIST) $(OPENROAD) -no_init -exit scripts/check_spares.tcl

# The same on broken copies of the final layout, each of which must fail with the lines that its
# case expects, while the layout itself passes.
check-spares-negative: $(FINAL).def $(SPARES_LIST) scripts/check_spares.tcl scripts/check_spares_negative.sh \
		$(wildcard tests/cases/spares/*)
	OPENROAD=$(OPENROAD) scripts/check_spares_negative.sh $(FINAL).def $(SPARES_LIST) build/spares_negative

# spare-cell list of the hand-off
spare-list: $(HANDOFF)/$(DESIGN)_spares.txt

$(HANDOFF)/$(DESIGN)_spares.txt: $(FINAL).def scripts/spare_list.tcl
	SPARES_DEF=$< SPARES_OUT=$@ $(OPENROAD) -no_init -exit scripts/spare_list.tcl

check-vt: $(FINAL).def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl

# stall paths at the slow corner on the final layout, with no exception
stall-paths: $(FINAL).odb $(FINAL).spef $(CONSTRAINTS) flow/stall_paths.tcl $(SETTINGS)
	STALL_REPORT=$(FLOW)/reports/stall_paths.rpt $(LAYOUT) flow/stall_paths.tcl 2>&1 | tee $(FLOW)/logs/stall_paths.log

# the same report on constraints with a false path on a stall register, which
# it must fail
stall-paths-negative: $(FINAL).odb $(FINAL).spef tests/cases/stall_paths/false_path.sdc flow/stall_paths.tcl $(SETTINGS)
	! STALL_SDC=tests/cases/stall_paths/false_path.sdc STALL_REPORT=$(FLOW)/reports/stall_paths_negative.rpt \
		$(LAYOUT) flow/stall_paths.tcl > $(FLOW)/logs/stall_paths_negative.log 2>&1
	grep -q "^EXCEPTION: u_search.u_stall.stall_pass" $(FLOW)/reports/stall_paths_negative.rpt

# paths from scan_en on the final layout in mode shift, at SS and then FF, a session each: the
# net's tree, the arrival and slew at every scan flop's and clock gate's SE pin, and setup and
# hold there against the goals of the base grade, whose shift mode is the faster grade's too
SCAN_ENABLE := build/scan_enable
SCAN_ENABLE_THREADS ?= 4
scan_enable_session = SCAN_ENABLE_DB=$(FINAL).odb SCAN_ENABLE_SPEF=$(FINAL).spef SCAN_ENABLE_SDC=$(2) \
	SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_REPORT=$(3)/$(1).txt $(LAYOUT) scripts/scan_enable.tcl > $(3)/$(1).log 2>&1
scan_enable_verdict = python3 scripts/scan_enable.py --config signoff/$(DESIGN).toml $(1)/slow.txt $(1)/fast.txt

.PHONY: scan-enable scan-enable-negative
scan-enable scan-enable-negative: private NUM_THREADS := $(SCAN_ENABLE_THREADS)
scan-enable: $(FINAL).odb $(FINAL).spef constraints/shift.sdc constraints/boundary.sdc scripts/scan_enable.tcl \
		scripts/scan_enable.py $(SETTINGS)
	rm -rf $(SCAN_ENABLE)
	mkdir -p $(SCAN_ENABLE)
	$(call scan_enable_session,slow,constraints/shift.sdc,$(SCAN_ENABLE))
	$(call scan_enable_session,fast,constraints/shift.sdc,$(SCAN_ENABLE))
	$(call scan_enable_verdict,$(SCAN_ENABLE)) | tee $(SCAN_ENABLE)/summary.txt

# The same sessions on constraints that hold scan_en high must fail on untimed pins, and the
# verdict on broken copies of the reports must fail with the line that each case expects.
SCAN_ENABLE_NEGATIVE := build/scan_enable_negative

scan-enable-negative: $(FINAL).odb $(FINAL).spef scripts/scan_enable.tcl scripts/scan_enable.py \
		tests/cases/scan_enable/held_high.sdc $(wildcard tests/cases/scan_enable/*.sed)
	@test -f $(SCAN_ENABLE)/fast.txt || { echo "scan-enable-negative: run make scan-enable first"; exit 1; }
	rm -rf $(SCAN_ENABLE_NEGATIVE)
	mkdir -p $(SCAN_ENABLE_NEGATIVE)/held_high
	$(call scan_enable_session,slow,tests/cases/scan_enable/held_high.sdc,$(SCAN_ENABLE_NEGATIVE)/held_high)
	$(call scan_enable_session,fast,tests/cases/scan_enable/held_high.sdc,$(SCAN_ENABLE_NEGATIVE)/held_high)
	! $(call scan_enable_verdict,$(SCAN_ENABLE_NEGATIVE)/held_high) > $(SCAN_ENABLE_NEGATIVE)/held_high.txt 2>&1
	grep -q '^FAIL .*: [0-9]* scan flop SE pins untimed for hold$$' $(SCAN_ENABLE_NEGATIVE)/held_high.txt
	@echo "PASS held_high fails as it must: $$(grep -c '^FAIL' $(SCAN_ENABLE_NEGATIVE)/held_high.txt) findings, first $$(grep -m 1 '^FAIL' $(SCAN_ENABLE_NEGATIVE)/held_high.txt)"
	for case in tests/cases/scan_enable/*.sed; do \
		name=$$(basename $$case .sed); \
		report=$$(sed -n 's/^# report: //p' $$case); \
		expected=$$(sed -n 's/^# expect: //p' $$case); \
		mkdir -p $(SCAN_ENABLE_NEGATIVE)/$$name; \
		cp $(SCAN_ENABLE)/slow.txt $(SCAN_ENABLE)/fast.txt $(SCAN_ENABLE_NEGATIVE)/$$name/; \
		sed -i -f $$case $(SCAN_ENABLE_NEGATIVE)/$$name/$$report.txt; \
		! cmp -s $(SCAN_ENABLE)/$$report.txt $(SCAN_ENABLE_NEGATIVE)/$$name/$$report.txt \
			|| { echo "MISS $$name changed nothing in $$report.txt"; exit 1; }; \
		if $(call scan_enable_verdict,$(SCAN_ENABLE_NEGATIVE)/$$name) > $(SCAN_ENABLE_NEGATIVE)/$$name.txt 2>&1; then \
			echo "MISS $$name passed"; exit 1; \
		fi; \
		grep -qF -- "$$expected" $(SCAN_ENABLE_NEGATIVE)/$$name.txt \
			|| { echo "MISS $$name failed for another reason: $$(tail -1 $(SCAN_ENABLE_NEGATIVE)/$$name.txt)"; exit 1; }; \
		echo "PASS $$name fails as it must: $$(grep -m 1 -F -- "$$expected" $(SCAN_ENABLE_NEGATIVE)/$$name.txt)"; \
	done

# The clock-tree stage stops on a memory that is not clocked through a gate of
# its own. This runs that check on the placed design with one memory moved onto
# the gate of another and one onto the free clock, which it must fail on both.
memory-clocks-negative: $(FLOW)/3_place.odb flow/memory_clocks.tcl tests/cases/memory_clocks/broken_gates.tcl
	mkdir -p $(FLOW)/logs
	! $(LAYOUT) tests/cases/memory_clocks/broken_gates.tcl > $(FLOW)/logs/memory_clocks_negative.log 2>&1
	grep -q '^memory clock: u_refill.u_window_ref0_bank0.u_macro: gate .* also clocks other pins (1), first u_refill.u_window_ref0_bank1.u_macro/clk$$' $(FLOW)/logs/memory_clocks_negative.log
	grep -q '^memory clock: u_refill.u_quarter_ref0.u_macro: clock net clk is driven by no cell$$' $(FLOW)/logs/memory_clocks_negative.log
	grep -q 'memory clocks: 3 of 14 memories are not clocked through a gate of their own' $(FLOW)/logs/memory_clocks_negative.log

# macro clock arrivals and the clock network of the final layout in a build folder, which
# may be that of a release whose macros have no gates
CLOCK_RUN ?= build
CLOCK_STAGE ?= 7_eco
clock-figures:
	CLOCK_DB=$(CLOCK_RUN)/flow/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_RUN)/flow/$(CLOCK_STAGE).spef $(LAYOUT) scripts/clock_figures.tcl

# standard-cell power of the workload by unit and group, and the clock of every gate
# POWER_RUN names the build folder whose final netlist and sign-off power report are read.
POWER_RUN ?= build
# POWER_CONFIG names the grade's configuration, whose power report, limits and workload period
# are read
POWER_CONFIG ?= $(DESIGN)
POWER_OUT = build/power/$(POWER_CONFIG)
POWER_PERIOD = $(if $(filter %_1600,$(POWER_CONFIG)),+period_ns=0.625)
# the last stage of that build: 8_metal for release 2.1
POWER_STAGE ?= 7_eco
POWER_NETLIST = $(POWER_RUN)/flow/$(POWER_STAGE).v
POWER_SIGNOFF = $(POWER_RUN)/signoff/$(POWER_CONFIG)
POWER_LIBERTY := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# gate cells of the RTL; a build of release 1.1 has 49
POWER_GATES ?= 103
POWER_ARGS = --netlist $(POWER_NETLIST) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	--report $(POWER_SIGNOFF)/report.json --limits signoff/$(POWER_CONFIG).limits.toml --lef $(LEFS) --liberty $(POWER_LIBERTY) \
	--gate-count $(POWER_GATES)

# The design's bench may not write files, so the gate counts come from a run of its own with a
# monitor bound to every gate cell.
$(POWER_OUT)/gates.log: $(RTL) $(BENCH) $(wildcard tb/cells/*.sv tb/macros/*.sv) tb/gate_activity.sv
	mkdir -p $(POWER_OUT)
	printf '%s\n' $^ > $(POWER_OUT)/files.f
	$(SIMULATE_BENCH) $(POWER_OUT)/files.f +test=workload $(POWER_PERIOD) > $@.part 2>&1
	mv $@.part $@

power-units: $(POWER_OUT)/gates.log scripts/power_units.py signoff/$(POWER_CONFIG).limits.toml
	python3 scripts/power_units.py $(POWER_ARGS) --gates $< --out $(POWER_OUT)

# the same on broken inputs, each of which must fail
power-units-negative: $(POWER_OUT)/gates.log scripts/power_units.py scripts/power_units_negative.sh $(wildcard tests/cases/power_units/*)
	POWER_ARGS='$(POWER_ARGS)' scripts/power_units_negative.sh $(POWER_NETLIST) $(POWER_SIGNOFF) $< $(POWER_OUT)/negative

# Gates broken on purpose must fail the gating bench: a window-row gate without its stall term
# fails the stall check, and a read skid's gate with one loses rows in five runs.
GATE_NEGATIVE := build/gate_negative
SKID_RUNS := two_reads_fine two_reads_coarse backpressure stalls_1 stalls_2
gate_plusargs = $(if $(filter stalls_%,$(1)),+test=stalls +seed=$(subst stalls_,,$(1)),+test=$(1))

.PHONY: gate-negative $(addprefix gate-negative-skid-,$(SKID_RUNS)) gate-negative-window
gate-negative: gate-negative-window $(addprefix gate-negative-skid-,$(SKID_RUNS))

gate-negative-window:
	SIMULATE_BENCH='$(SIMULATE_BENCH)' scripts/gate_negative.sh tests/cases/gate_negative/window_stall_dropped.sed \
		rtl/sad_array.sv $(GATE_NEGATIVE)/window 'u_stall_check_window: gated edge in a stall' +test=backpressure

$(addprefix gate-negative-skid-,$(SKID_RUNS)): gate-negative-skid-%:
	SIMULATE_BENCH='$(SIMULATE_BENCH)' scripts/gate_negative.sh tests/cases/gate_negative/skid_stall_added.sed \
		rtl/read_skid.sv $(GATE_NEGATIVE)/skid_$* '^RUN .*, [1-9][0-9]* mismatches' $(call gate_plusargs,$*)

# loads of the register groups and accesses of the SRAMs on the workload, and the share of every gate
# LOAD_RATES_COMMIT names another commit, whose RTL is written from git into the output folder.
LOAD_RATES_COMMIT ?=
LOAD_RATES_OUT := build/load_rates/$(if $(LOAD_RATES_COMMIT),$(LOAD_RATES_COMMIT),checkout)
LOAD_RATES_BENCH := $(BENCH) $(wildcard tb/cells/*.sv tb/macros/*.sv) tb/gate_activity.sv tb/load_rates.sv

load-rates: $(RTL) $(LOAD_RATES_BENCH) scripts/load_rates.py
	rm -rf $(LOAD_RATES_OUT) && mkdir -p $(LOAD_RATES_OUT)
	if [ -n "$(LOAD_RATES_COMMIT)" ]; then \
		files=$$(git show $(LOAD_RATES_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') || exit 1; \
		for file in $$files; do \
			mkdir -p $(LOAD_RATES_OUT)/$$(dirname $$file) && git show $(LOAD_RATES_COMMIT):$$file > $(LOAD_RATES_OUT)/$$file || exit 1; \
			echo $(LOAD_RATES_OUT)/$$file >> $(LOAD_RATES_OUT)/files.f; \
		done; \
	else \
		printf '%s\n' $(RTL) > $(LOAD_RATES_OUT)/files.f; \
	fi
	printf '%s\n' $(LOAD_RATES_BENCH) >> $(LOAD_RATES_OUT)/files.f
	git rev-parse $(if $(LOAD_RATES_COMMIT),$(LOAD_RATES_COMMIT),HEAD) > $(LOAD_RATES_OUT)/commit
	$(SIMULATE_BENCH) $(LOAD_RATES_OUT)/files.f +test=workload > $(LOAD_RATES_OUT)/rates.log 2>&1
	python3 scripts/load_rates.py $(LOAD_RATES_OUT)/rates.log | tee $(LOAD_RATES_OUT)/rates.txt

# the same summary on broken copies of a log, each of which must fail
load-rates-negative: scripts/load_rates.py $(wildcard tests/cases/load_rates/*.sed)
	@test -f $(LOAD_RATES_OUT)/rates.log || { echo "load-rates-negative: run make load-rates first"; exit 1; }
	mkdir -p $(LOAD_RATES_OUT)/negative
	for case in tests/cases/load_rates/*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(LOAD_RATES_OUT)/rates.log > $(LOAD_RATES_OUT)/negative/$$name.log; \
		if python3 scripts/load_rates.py $(LOAD_RATES_OUT)/negative/$$name.log > $(LOAD_RATES_OUT)/negative/$$name.txt 2>&1; then \
			echo "MISS $$name passed"; exit 1; \
		fi; \
		echo "PASS $$name fails as it must: $$(tail -1 $(LOAD_RATES_OUT)/negative/$$name.txt)"; \
	done

# savings of the planned gates, from the load rates of the RTL of POWER_RUN's netlist (release 1.1)
# and those of the checkout, which must load in the same cycles
POWER_RATES ?= build/load_rates/eff670e/rates.log
POWER_NEW_RATES ?= build/load_rates/checkout/rates.log
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)

power-plan: $(POWER_RATES) $(POWER_NEW_RATES) scripts/power_units.py scripts/load_rates.py signoff/$(DESIGN).limits.toml
	mkdir -p build/power_plan
	python3 scripts/power_units.py $(POWER_ARGS) --gates $(POWER_RATES) --rates $(POWER_RATES) \
		--new-rates $(POWER_NEW_RATES) --macro-liberty $(MACRO_LIBERTY) --out build/power_plan

# the same on load rates with one count changed, each of which must fail with the message that
# the first line of its case gives
power-plan-negative: $(POWER_RATES) $(POWER_NEW_RATES) scripts/power_units.py $(wildcard tests/cases/power_plan/*.sed)
	mkdir -p build/power_plan/negative
	for case in tests/cases/power_plan/*.sed; do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# expect: //p' $$case); \
		broken=build/power_plan/negative/$$name.rates; \
		case $$name in \
			old_*) source=$(POWER_RATES); old=$$broken; new=$(POWER_NEW_RATES);; \
			*) source=$(POWER_NEW_RATES); old=$(POWER_RATES); new=$$broken;; \
		esac; \
		sed -f $$case $$source > $$broken; \
		if python3 scripts/power_units.py $(POWER_ARGS) --gates $(POWER_RATES) --rates $$old --new-rates $$new \
			--macro-liberty $(MACRO_LIBERTY) --out build/power_plan/negative > build/power_plan/negative/$$name.log 2>&1; then \
			echo "MISS $$name passed"; exit 1; \
		fi; \
		grep -q -F "$$expected" build/power_plan/negative/$$name.log || { echo "MISS $$name failed without '$$expected'"; exit 1; }; \
		echo "PASS $$name fails as it must: $$(grep -F "$$expected" build/power_plan/negative/$$name.log)"; \
	done

# every run of the design's bench with release 2.0 beside the design, whose ports must agree in
# every cycle once the first reset has acted, with the result data of blocks searched with the
# reset value mapped through the case's map, and up to the coarse decision of a reset-value block
# that moves across the -11 line before a slide
RELEASE_COMMIT := 36f9246
LOCKSTEP := build/lockstep
# each run of the simulator takes 4 threads
LOCKSTEP_JOBS ?= 2

# written from git, never from a copy in the repository
$(LOCKSTEP)/release_2_0.sv: scripts/reference_rtl.py
	python3 scripts/reference_rtl.py $(RELEASE_COMMIT) release_2_0_ $@

lockstep: $(LOCKSTEP)/release_2_0.sv $(RTL) $(BENCH) tb/lockstep.sv scripts/lockstep.sh
	SIMULATE='$(SIMULATE_BENCH)' scripts/lockstep.sh rtl $< $(LOCKSTEP)/runs $(LOCKSTEP_JOBS)

# The same on a copy of the RTL whose read skid gate no longer opens on a landing read, so that
# head and tail miss a read that lands before it is due. Only a stall makes a read land early, and
# most runs end their comparison at the first beat of a second fetch, before such a stall, so the
# runs listed in the case must each fail on a port.
lockstep-negative: $(LOCKSTEP)/release_2_0.sv $(RTL) $(BENCH) tb/lockstep.sv scripts/lockstep.sh \
		tests/cases/lockstep/dropped_load.sed tests/cases/lockstep/dropped_load.runs
	rm -rf $(LOCKSTEP)/negative
	mkdir -p $(LOCKSTEP)/negative
	cp -r rtl $(LOCKSTEP)/negative/rtl
	sed -i -f tests/cases/lockstep/dropped_load.sed $(LOCKSTEP)/negative/rtl/read_skid.sv
	test "$$(diff rtl/read_skid.sv $(LOCKSTEP)/negative/rtl/read_skid.sv | grep -c '^>')" = 1
	! SIMULATE='$(SIMULATE_BENCH)' scripts/lockstep.sh $(LOCKSTEP)/negative/rtl $< $(LOCKSTEP)/negative/runs \
		$(LOCKSTEP_JOBS) > $(LOCKSTEP)/negative/lockstep.log
	cat $(LOCKSTEP)/negative/lockstep.log
	while read -r run; do \
		grep -q "^FAIL $$run: " $(LOCKSTEP)/negative/lockstep.log && \
		grep -q '^LOCKSTEP MISMATCH cycle ' "$(LOCKSTEP)/negative/runs/$$run.log" || \
		{ echo "lockstep-negative: $$run did not fail on a port"; exit 1; }; \
	done < tests/cases/lockstep/dropped_load.runs
	echo "lockstep-negative: $$(wc -l < tests/cases/lockstep/dropped_load.runs) runs failed on a port as they must"

# standard-cell and SRAM power of the synthesized netlist on the workload, before layout
# POWER_SYNTH_COMMIT names another commit, whose RTL is written into the build folder and
# synthesized there in place of the checkout's.
POWER_SYNTH_COMMIT ?=
POWER_SYNTH := build/power_synth/$(or $(POWER_SYNTH_COMMIT),checkout)
POWER_SYNTH_NETLIST := $(if $(POWER_SYNTH_COMMIT),$(POWER_SYNTH)/synth/$(DESIGN).v,$(SYNTH)/$(DESIGN).v)
CELL_MODELS := $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(PLATFORM)/verilog/stdcell/empty.v
BENCH_MODELS := $(wildcard tb/cells/*.sv tb/macros/*.sv)

ifeq ($(POWER_SYNTH_COMMIT),)
$(POWER_SYNTH)/rtl.f: $(RTL) design.json
	mkdir -p $(@D)
	printf '%s\n' $(RTL) > $@
else
$(POWER_SYNTH)/rtl.f:
	rm -rf $(POWER_SYNTH)/source
	mkdir -p $(POWER_SYNTH)/source
	git archive $(POWER_SYNTH_COMMIT) rtl design.json | tar -x -C $(POWER_SYNTH)/source
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
		$(POWER_SYNTH)/source > $@

$(POWER_SYNTH)/synth/$(DESIGN).v: $(POWER_SYNTH)/rtl.f tools/synth.tcl $(SETTINGS) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(SYNTHESIZE) $@ $(@D) $$(cat $<) 2>&1 | tee $(@D)/synth.log
endif

# gate counts of the RTL, which the netlist run must repeat edge for edge
$(POWER_SYNTH)/rtl_gates.log: $(POWER_SYNTH)/rtl.f $(BENCH) $(BENCH_MODELS) tb/gate_activity.sv
	{ cat $<; printf '%s\n' $(BENCH) $(BENCH_MODELS) tb/gate_activity.sv; } > $(POWER_SYNTH)/rtl_files.f
	$(SIMULATE_BENCH) $(POWER_SYNTH)/rtl_files.f +test=workload > $@.part 2>&1
	mv $@.part $@

# The clock gate takes the bench's model, which the gate monitor binds to, so the kit's copy
# of that cell is left out.
$(POWER_SYNTH)/sim/sequential.v: $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' $< > $@
	! grep -q ICGx1_ASAP7_75t_R $@

$(POWER_SYNTH)/workload.saif $(POWER_SYNTH)/netlist_gates.log &: $(POWER_SYNTH_NETLIST) $(POWER_SYNTH)/rtl.f \
		$(POWER_SYNTH)/sim/sequential.v $(BENCH) $(BENCH_MODELS) tb/gate_activity.sv scripts/scan_netlist.py
	python3 scripts/scan_netlist.py $< $(POWER_SYNTH)/sim/netlist.v > /dev/null
	{ printf '%s\n' $(CELL_MODELS) $(POWER_SYNTH)/sim/sequential.v $(BENCH_MODELS) $(POWER_SYNTH)/sim/netlist.v; \
		grep '/colobus_me_pkg.sv$$' $(POWER_SYNTH)/rtl.f; printf '%s\n' $(BENCH) tb/gate_activity.sv; } > $(POWER_SYNTH)/sim/files.f
	$(call simulate_activity,$(POWER_SYNTH)/workload.saif.part,$(POWER_SYNTH)/sim/files.f,+test=workload) \
		> $(POWER_SYNTH)/netlist_gates.log.part 2>&1
	mv $(POWER_SYNTH)/workload.saif.part $(POWER_SYNTH)/workload.saif
	mv $(POWER_SYNTH)/netlist_gates.log.part $(POWER_SYNTH)/netlist_gates.log

$(POWER_SYNTH)/pins.saif: $(POWER_SYNTH)/workload.saif $(POWER_SYNTH_NETLIST) scripts/activity_pins.py scripts/power_units.py
	python3 scripts/activity_pins.py $(POWER_SYNTH_NETLIST) $< colobus_me_tb/dut $@.part
	mv $@.part $@

$(POWER_SYNTH)/reports/power.txt: $(POWER_SYNTH)/pins.saif $(POWER_SYNTH_NETLIST) scripts/power_synth.tcl $(SETTINGS) \
		constraints/func.sdc constraints/boundary.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	POWER_REPORTS=$(@D) POWER_LIBERTY='$(POWER_LIBERTY)' POWER_NETLIST=$(POWER_SYNTH_NETLIST) POWER_ACTIVITY=$< \
		$(STA) -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/power_synth.tcl 2>&1 | tee $(POWER_SYNTH)/timer.log

# Until the chains are stitched, buffers tie the scan outputs low. They are counted to the stream
# unit, beside the reset input.
POWER_SYNTH_ARGS = --netlist $(POWER_SYNTH_NETLIST) --instances $(POWER_SYNTH)/reports/instances.tsv \
	--report $(POWER_SYNTH)/reports/report.json --limits signoff/$(DESIGN).limits.toml --lef $(LEFS) \
	--liberty $(POWER_LIBERTY) --gates $(POWER_SYNTH)/netlist_gates.log --reference "the timer" --port-unit scan=stream

power-synth: $(POWER_SYNTH)/reports/power.txt $(POWER_SYNTH)/rtl_gates.log $(POWER_SYNTH)/netlist_gates.log \
		scripts/power_table.py scripts/power_units.py signoff/$(DESIGN).limits.toml
	python3 scripts/power_table.py $(POWER_SYNTH)/reports signoff/$(DESIGN).limits.toml \
		$(POWER_SYNTH)/rtl_gates.log $(POWER_SYNTH)/netlist_gates.log | tee $(POWER_SYNTH)/table.txt
	python3 scripts/power_units.py $(POWER_SYNTH_ARGS) --out $(POWER_SYNTH) \
		--gate-count $$(sed -n 's/^gates: //p' $(POWER_SYNTH)/table.txt)

# the same steps on broken inputs, each of which must fail
power-synth-negative: $(POWER_SYNTH)/reports/power.txt $(POWER_SYNTH)/rtl_gates.log $(POWER_SYNTH)/netlist_gates.log \
		scripts/power_synth_negative.sh scripts/activity_pins.py scripts/power_table.py $(wildcard tests/cases/power_synth/*)
	scripts/power_synth_negative.sh $(POWER_SYNTH_NETLIST) $(POWER_SYNTH)/workload.saif $(POWER_SYNTH)/reports \
		$(POWER_SYNTH)/rtl_gates.log $(POWER_SYNTH)/netlist_gates.log signoff/$(DESIGN).limits.toml $(POWER_SYNTH)/negative

# the early sign-off of each grade's configuration on the placed design
.PHONY: $(addprefix signoff-early-,$(CONFIGS))
signoff-early: $(addprefix signoff-early-,$(CONFIGS))
$(addprefix signoff-early-,$(CONFIGS)): signoff-early-%: $(FLOW)/3_place.def
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff-early/$*

# The functional constraints of the two grades differ in the period alone, each the period of
# its locked limits; broken copies of the faster grade's must fail.
check-grades: constraints/func.sdc constraints/func_1600.sdc scripts/check_grades.py
	python3 scripts/check_grades.py constraints/func.sdc signoff/$(DESIGN).limits.toml \
		constraints/func_1600.sdc signoff/$(DESIGN)_1600.limits.toml

check-grades-negative: scripts/check_grades.py scripts/check_grades_negative.sh $(wildcard tests/cases/grades/*.sed)
	scripts/check_grades_negative.sh build/grades_negative

# the flow's own report on a stage log set whose setup lies over 0 but under the setup guard,
# which it must fail
.PHONY: check-flow-negative
check-flow-negative: scripts/check_flow.sh $(wildcard tests/cases/check_flow/under_guard/logs/*)
	mkdir -p build
	! scripts/check_flow.sh tests/cases/check_flow/under_guard > build/check_flow_negative.log 2>&1
	grep -q '^FAIL slack max: 3.0 ps, under ' build/check_flow_negative.log

# the worst setup paths at SS of a routed layout, split into skew, hold cells, wire and logic,
# as the flow times them (SETUP_VIEW=flow) or with a grade's sign-off constraints
SETUP_RUN ?= build
SETUP_STAGE ?= 7_eco
SETUP_VIEW ?= flow
SETUP_OUT ?= build/setup_paths
setup-paths:
	mkdir -p $(SETUP_OUT)
	SETUP_DB=$(SETUP_RUN)/flow/$(SETUP_STAGE).odb SETUP_SPEF=$(SETUP_RUN)/flow/$(SETUP_STAGE).spef \
		$(if $(filter-out flow,$(SETUP_VIEW)),SETUP_SDC=constraints/$(SETUP_VIEW).sdc) \
		SETUP_REPORT=$(SETUP_OUT)/$(SETUP_STAGE)_$(SETUP_VIEW).txt SETUP_ENDPOINTS=$(SETUP_OUT)/$(SETUP_STAGE)_$(SETUP_VIEW).ends \
		$(LAYOUT) scripts/setup_paths.tcl \
		> $(SETUP_OUT)/$(SETUP_STAGE)_$(SETUP_VIEW).log 2>&1
	head -4 $(SETUP_OUT)/$(SETUP_STAGE)_$(SETUP_VIEW).txt
	tail -3 $(SETUP_OUT)/$(SETUP_STAGE)_$(SETUP_VIEW).txt

# the endpoint comparison of the flow's setup with sign-off's on two broken endpoint lists, an
# endpoint that sign-off does not time and a line without its tab, each of which must fail
SETUP_SIGNOFF ?= build/signoff/$(DESIGN)_1600/timing/func/SS/sta.tsv
.PHONY: setup-compare-negative
setup-compare-negative: scripts/setup_compare.py $(wildcard tests/cases/setup_compare/*.ends)
	@test -f $(SETUP_SIGNOFF) || { echo "setup-compare-negative: no sign-off rows in $(SETUP_SIGNOFF)"; exit 1; }
	mkdir -p build/setup_compare_negative
	! python3 scripts/setup_compare.py tests/cases/setup_compare/unknown_endpoint.ends $(SETUP_SIGNOFF) \
		> build/setup_compare_negative/unknown_endpoint.log
	grep -q "flow endpoints that sign-off does not time" build/setup_compare_negative/unknown_endpoint.log
	! python3 scripts/setup_compare.py tests/cases/setup_compare/unparsed_line.ends $(SETUP_SIGNOFF) \
		> build/setup_compare_negative/unparsed_line.log
	grep -q "unparsed line" build/setup_compare_negative/unparsed_line.log
	cat build/setup_compare_negative/*.log

# own checks that read the sign-off command's reports
AFTER_SIGNOFF := hold-breakdown hold-breakdown-negative power-units power-units-negative

# the whole sign-off, from a clean build to GDS and the hand-off views
# Every check runs even when an earlier one fails, and the target fails if
# any did.
own-checks: $(OWN_CHECKS)

signoff:
	rm -rf $(SYNTH) $(FLOW) $(HANDOFF) $(addprefix build/signoff/,$(CONFIGS))
	$(MAKE) gds handoff spare-list picture congestion
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	for config in $(CONFIGS); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) -k $(AFTER_SIGNOFF) || status=1; \
	$(MAKE) -k power-units power-units-negative POWER_CONFIG=$(DESIGN)_1600 || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH) $(FLOW) $(HANDOFF) build/signoff-early

# No fine window read underruns right after two window reads, proved at L = 4 and 10. At L = 16,
# outside the allowed range, the proof must fail, which shows that the property can fail.
# The surviving penalty mutant (bit 12 of the hold input of fine group 0's parity 0 penalty)
# changes no output of the group with scan_en low. Its load-path and scan variants and a selector
# pair without the agreement rule must fail.
.PHONY: formal
formal:
	mkdir -p build/formal
	cd formal && for task in prove ten cover; do \
		sby -f -d ../build/formal/fine_reads_$$task fine_reads.sby $$task > ../build/formal/fine_reads_$$task.log 2>&1 || exit 1; \
	done
	cd formal && ! sby -f -d ../build/formal/fine_reads_sixteen fine_reads.sby sixteen > ../build/formal/fine_reads_sixteen.log 2>&1
	grep -q "failed assertion" build/formal/fine_reads_sixteen.log
	cd formal && for task in loads select; do \
		sby -f -d ../build/formal/penalty_$$task penalty.sby $$task > ../build/formal/penalty_$$task.log 2>&1 || exit 1; \
	done
	cd formal && for task in loads_inverted_load loads_scan select_unrelated; do \
		! sby -f -d ../build/formal/penalty_$$task penalty.sby $$task > ../build/formal/penalty_$$task.log 2>&1 || exit 1; \
		grep -q "failed assertion" ../build/formal/penalty_$$task.log || exit 1; \
	done
	grep -h "DONE" build/formal/fine_reads_*.log build/formal/penalty_*.log

# The surviving skid mutant of the sign-off draw holds bit 17 of fine group 0's skid head at 0. A
# bind file forces that bit, and the backpressure run must fail with it and pass without it.
MUTANT_SKID := build/mutant_skid

.PHONY: mutant-skid
mutant-skid: $(RTL) $(BENCH) $(BENCH_MODELS) tests/cases/mutants/skid_head_bit17.sv
	rm -rf $(MUTANT_SKID)
	mkdir -p $(MUTANT_SKID)
	printf '%s\n' $(RTL) $(BENCH) $(BENCH_MODELS) > $(MUTANT_SKID)/intact.f
	{ cat $(MUTANT_SKID)/intact.f; echo tests/cases/mutants/skid_head_bit17.sv; } > $(MUTANT_SKID)/mutant.f
	# the bench gives its verdict in its last line and not in the simulator's exit code
	$(SIMULATE_BENCH) $(MUTANT_SKID)/intact.f +test=backpressure +period_ns=0.673 > $(MUTANT_SKID)/intact.log 2>&1 || true
	$(SIMULATE_BENCH) $(MUTANT_SKID)/mutant.f +test=backpressure +period_ns=0.673 > $(MUTANT_SKID)/mutant.log 2>&1 || true
	grep -q '^BENCH PASS$$' $(MUTANT_SKID)/intact.log
	! grep -q '^BENCH FAIL$$' $(MUTANT_SKID)/intact.log
	grep -q '^BENCH FAIL$$' $(MUTANT_SKID)/mutant.log
	grep -m 1 -A 2 '^MISMATCH' $(MUTANT_SKID)/mutant.log

# Cases that no run of the testbench names, each run in a folder whose tests/cases holds the case
# under the name that the run reads: the workloads with edge winners on every block (test=workload
# on workload_slides, workload_slides_mixed and workload_slides_crossed) and the ordinary row of
# slides (test=steady on steady_ordinary). A workload passes within 1,528 cycles a block and the
# row within 4624 / L + 64, each with every result as the model's.
EXTRA_CASES := build/extra_cases
EXTRA_RUNS := workload:workload_slides workload:workload_slides_mixed workload:workload_slides_crossed \
	steady:steady_ordinary

.PHONY: extra-cases
extra-cases: $(RTL) $(BENCH) $(BENCH_MODELS) $(foreach run,$(EXTRA_RUNS),$(wildcard tests/cases/$(lastword $(subst :, ,$(run)))/*))
	rm -rf $(EXTRA_CASES)
	mkdir -p $(EXTRA_CASES)
	printf '$(CURDIR)/%s\n' $(RTL) $(BENCH) $(BENCH_MODELS) > $(EXTRA_CASES)/files.f
	# the bench gives its verdict in its last line and not in the simulator's exit code
	status=0; \
	for entry in $(EXTRA_RUNS); do \
		run=$${entry%%:*}; name=$${entry##*:}; folder=$(EXTRA_CASES)/$$name; log=$$folder/run.log; \
		mkdir -p $$folder/tests/cases; \
		for case in tests/cases/*; do ln -s $(CURDIR)/$$case $$folder/tests/cases/; done; \
		ln -sfn $(CURDIR)/tests/cases/$$name $$folder/tests/cases/$$run; \
		(cd $$folder && $(SIMULATE_BENCH) $(CURDIR)/$(EXTRA_CASES)/files.f +test=$$run +period_ns=0.673) > $$log 2>&1; \
		verdict=$$(python3 scripts/extra_case.py $$run $$log); \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log && [ "$${verdict%% *}" = PASS ]; then \
			echo "PASS $$name as test=$$run: $${verdict#PASS }"; \
		else \
			echo "FAIL $$name as test=$$run: $${verdict#* }, $$(grep -c '^MISMATCH' $$log) mismatches shown, see $$log"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# A fine pass that marks every read as the last of its row lets the second fetch overwrite rows
# that the pass reads again. The slides case of the steady run must then fail on the window
# store's overwrite assertion, and pass without the force.
MUTANT_FREE := build/mutant_free

.PHONY: mutant-free
mutant-free: $(RTL) $(BENCH) $(BENCH_MODELS) tests/cases/mutants/fine_free_always.sv
	rm -rf $(MUTANT_FREE)
	mkdir -p $(MUTANT_FREE)
	printf '%s\n' $(RTL) $(BENCH) $(BENCH_MODELS) > $(MUTANT_FREE)/intact.f
	{ cat $(MUTANT_FREE)/intact.f; echo tests/cases/mutants/fine_free_always.sv; } > $(MUTANT_FREE)/mutant.f
	$(SIMULATE_BENCH) $(MUTANT_FREE)/intact.f +test=steady +period_ns=0.673 > $(MUTANT_FREE)/intact.log 2>&1 || true
	$(SIMULATE_BENCH) $(MUTANT_FREE)/mutant.f +test=steady +period_ns=0.673 > $(MUTANT_FREE)/mutant.log 2>&1 || true
	grep -q '^BENCH PASS$$' $(MUTANT_FREE)/intact.log
	! grep -q 'no_live_overwrite' $(MUTANT_FREE)/intact.log
	grep -q 'no_live_overwrite' $(MUTANT_FREE)/mutant.log
	grep -m 1 'no_live_overwrite' $(MUTANT_FREE)/mutant.log

-include tools/four_state.mk
-include tools/checks.mk

# the test command of the README and of continuous integration
.PHONY: check
check:
	NUM_THREADS=$(NUM_THREADS) scripts/check_all.sh

# the cases as the model writes them, byte for byte, and the coarse winners of every block
# searched with the reset value under lambda 0 and 16
cases-check: model/make_cases.py model/colobus_me_model.py
	rm -rf build/cases
	python3 model/make_cases.py --out build/cases --report build/reset_values.txt > build/cases.log
	status=0; \
	for file in $$(cd build/cases && find . -type f | sed 's|^\./||' | sort); do \
		cmp -s build/cases/$$file tests/cases/$$file || { echo "MISS tests/cases/$$file differs from the model's"; status=1; }; \
	done; \
	test $$status = 0 && echo "cases: $$(cd build/cases && find . -type f | wc -l) files as the model writes them"

# The same lockstep on a copy of the RTL whose fine group 1 takes the mark of reference 0 in place
# of its own. The runs listed in the case, those whose results depend on the mark of reference 0
# or 1, must each fail on the result data, and every other run must still pass. In a run that the
# lockstep compares only up to a crossing, the fault shows after it, where the bench's own
# result check must fail.
WRONG_MARK := tests/cases/lockstep/wrong_mark

# Then the true RTL on a copy of the cases with two faults in the maps: the config case's crossing
# left out, so that its run must fail on a request port after the crossing, and one reset-value
# beat of the reset case mapped to a wrong cost, so that the reset runs must fail on the result
# data. Every other run must pass.
LOST_CROSSING := tests/cases/lockstep/lost_crossing
WRONG_RESET_VALUE := tests/cases/lockstep/wrong_reset_value

lockstep-negative-mark: $(LOCKSTEP)/release_2_0.sv $(RTL) $(BENCH) tb/lockstep.sv scripts/lockstep.sh \
		$(WRONG_MARK).sed $(WRONG_MARK).runs $(LOST_CROSSING).sed $(LOST_CROSSING).runs \
		$(WRONG_RESET_VALUE).sed $(WRONG_RESET_VALUE).runs
	rm -rf $(LOCKSTEP)/negative_mark $(LOCKSTEP)/negative_map
	mkdir -p $(LOCKSTEP)/negative_mark $(LOCKSTEP)/negative_map
	cp -r rtl $(LOCKSTEP)/negative_mark/rtl
	sed -i -f $(WRONG_MARK).sed $(LOCKSTEP)/negative_mark/rtl/search_unit.sv
	test "$$(diff rtl/search_unit.sv $(LOCKSTEP)/negative_mark/rtl/search_unit.sv | grep -c '^>')" = 1
	! SIMULATE='$(SIMULATE_BENCH)' scripts/lockstep.sh $(LOCKSTEP)/negative_mark/rtl $(LOCKSTEP)/release_2_0.sv \
		$(LOCKSTEP)/negative_mark/runs $(LOCKSTEP_JOBS) > $(LOCKSTEP)/negative_mark/lockstep.log
	cat $(LOCKSTEP)/negative_mark/lockstep.log
	while read -r run; do \
		log="$(LOCKSTEP)/negative_mark/runs/$$run.log"; \
		grep -q "^FAIL $$run: " $(LOCKSTEP)/negative_mark/lockstep.log && \
		{ grep -q '^LOCKSTEP MISMATCH cycle [0-9]* res_tdata: ' "$$log" || \
		  { grep -q '^LOCKSTEP CROSSING ' "$$log" && grep -q '^MISMATCH result ' "$$log"; }; } || \
		{ echo "lockstep-negative-mark: $$run did not fail on the result data"; exit 1; }; \
	done < $(WRONG_MARK).runs
	test "$$(grep -c '^FAIL ' $(LOCKSTEP)/negative_mark/lockstep.log)" = "$$(wc -l < $(WRONG_MARK).runs)"
	echo "lockstep-negative-mark: $$(wc -l < $(WRONG_MARK).runs) runs failed on the result data as they must, the others passed"
	cp -r tests/cases $(LOCKSTEP)/negative_map/cases
	sed -i -f $(LOST_CROSSING).sed $(LOCKSTEP)/negative_map/cases/config/coarse_crossings.hex
	sed -i -f $(WRONG_RESET_VALUE).sed $(LOCKSTEP)/negative_map/cases/reset/reset_value_map.hex
	test "$$(diff -r tests/cases $(LOCKSTEP)/negative_map/cases | grep -c '^>')" = 2
	! LOCKSTEP_PLUSARGS=+lockstep_cases=$(LOCKSTEP)/negative_map/cases SIMULATE='$(SIMULATE_BENCH)' scripts/lockstep.sh \
		rtl $(LOCKSTEP)/release_2_0.sv $(LOCKSTEP)/negative_map/runs $(LOCKSTEP_JOBS) > $(LOCKSTEP)/negative_map/lockstep.log
	cat $(LOCKSTEP)/negative_map/lockstep.log
	while read -r run; do \
		grep -q "^FAIL $$run: " $(LOCKSTEP)/negative_map/lockstep.log && \
		grep -q -E '^LOCKSTEP MISMATCH cycle [0-9]* (rq_valid|rq_data|rf_tready): ' "$(LOCKSTEP)/negative_map/runs/$$run.log" || \
		{ echo "lockstep-negative-mark: $$run did not fail on a request port"; exit 1; }; \
	done < $(LOST_CROSSING).runs
	while read -r run; do \
		grep -q "^FAIL $$run: " $(LOCKSTEP)/negative_map/lockstep.log && \
		grep -q '^LOCKSTEP MISMATCH cycle [0-9]* res_tdata: ' "$(LOCKSTEP)/negative_map/runs/$$run.log" || \
		{ echo "lockstep-negative-mark: $$run did not fail on the result data"; exit 1; }; \
	done < $(WRONG_RESET_VALUE).runs
	test "$$(grep -c '^FAIL ' $(LOCKSTEP)/negative_map/lockstep.log)" = "$$(cat $(LOST_CROSSING).runs $(WRONG_RESET_VALUE).runs | wc -l)"
	echo "lockstep-negative-mark: the maps' faults failed $$(cat $(LOST_CROSSING).runs $(WRONG_RESET_VALUE).runs | wc -l) runs as they must, the others passed"

# Release 2.0's RTL in the design's bench must fail exactly the runs listed in the case, those
# with blocks searched with the reset value, each first on the result of such a block, and pass
# every other run.
BENCH_NEGATIVE := build/bench_negative
BENCH_NEGATIVE_RUNS := tests/cases/bench_negative/release_2_0.runs

bench-negative: scripts/reference_rtl.py $(BENCH) $(BENCH_NEGATIVE_RUNS) $(wildcard tests/cases/*/reset_value_map.hex)
	rm -rf $(BENCH_NEGATIVE)
	mkdir -p $(BENCH_NEGATIVE)
	python3 scripts/reference_rtl.py $(RELEASE_COMMIT) "" $(BENCH_NEGATIVE)/release_2_0.sv
	{ echo $(BENCH_NEGATIVE)/release_2_0.sv; printf '%s\n' $(BENCH); ls tb/cells/*.sv tb/macros/*.sv; } > $(BENCH_NEGATIVE)/files.f
	# the bench gives its verdict in its last line and not in the simulator's exit code
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json | \
		while read -r plusargs; do \
			name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
			echo "$(SIMULATE_BENCH) $(BENCH_NEGATIVE)/files.f $$plusargs +period_ns=0.673 > $(BENCH_NEGATIVE)/$$name.log 2>&1"; \
		done > $(BENCH_NEGATIVE)/commands.txt
	xargs -P $(LOCKSTEP_JOBS) -I COMMAND bash -c 'COMMAND || true' < $(BENCH_NEGATIVE)/commands.txt
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_NEGATIVE)/$$name.log; \
		if grep -q -x -F "$$name" $(BENCH_NEGATIVE_RUNS); then \
			expected=$$(grep -m 1 -A 2 '^MISMATCH' $$log | sed -n 's/^  expected \([0-9a-f]*\)  .*$$/\1/p'); \
			if grep -q '^BENCH FAIL$$' $$log && [ -n "$$expected" ] && grep -q -h " $$expected$$" tests/cases/*/reset_value_map.hex; then \
				echo "PASS $$name fails on a reset-value block: $$(grep -m 1 '^  expected' $$log)"; \
			else \
				echo "MISS $$name did not fail on a reset-value block with release 2.0"; status=1; \
			fi; \
		elif grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$' $$log; then \
			echo "PASS $$name passes with release 2.0"; \
		else \
			echo "MISS $$name failed with release 2.0"; status=1; \
		fi; \
	done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json); \
	exit $$status

# four-state run of the final netlist
# The netlist runs the design's bench from unknown registers, in the runs of the RTL's four-state
# check, and must report no unknown control output after reset.
NETLIST_FOUR_STATE := build/four_state_netlist
# each run of the simulator takes 4 threads
NETLIST_FOUR_STATE_JOBS ?= 2
KIT_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
four_state_netlist = FOUR_STATE_NETLIST='$(FOUR_STATE_NETLIST)' FOUR_STATE_MODELS='$(KIT_MODELS)' \
	FOUR_STATE_JOBS=$(NETLIST_FOUR_STATE_JOBS) scripts/four_state_netlist.sh

.PHONY: cases-check lockstep-negative-mark bench-negative four-state-netlist four-state-netlist-negative
four-state-netlist: $(FINAL).v design.json scripts/four_state_netlist.sh scripts/scan_netlist.py
	$(four_state_netlist) $< . $(NETLIST_FOUR_STATE)

# Two broken copies of the netlist must each fail test=reset_idle. In the first the result
# buffer's valid register loads an unknown value, which leaves res_tvalid unknown after reset.
# The second has lost its endmodule, so the simulator exits with an error and no verdict.
NETLIST_FOUR_STATE_NEGATIVE := build/four_state_netlist_negative

four-state-netlist-negative: $(FINAL).v design.json scripts/four_state_netlist.sh scripts/scan_netlist.py \
		tests/cases/four_state/unknown_valid.sed tests/cases/four_state/cut_netlist.sed
	rm -rf $(NETLIST_FOUR_STATE_NEGATIVE)
	mkdir -p $(NETLIST_FOUR_STATE_NEGATIVE)
	sed -f tests/cases/four_state/unknown_valid.sed $< > $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.v
	test "$$(diff $< $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.v | grep -c '^>')" = 1
	! $(four_state_netlist) $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.v . \
		$(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid +test=reset_idle > $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.log
	cat $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.log
	grep -q '^FAIL +test=reset_idle: exit [0-9]*, BENCH FAIL, unknown control output reported [1-9]' \
		$(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid.log
	grep -q 'unknown control output: .* res_tvalid x' $(NETLIST_FOUR_STATE_NEGATIVE)/unknown_valid/test-reset_idle.log
	sed -f tests/cases/four_state/cut_netlist.sed $< > $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.v
	test "$$(diff $< $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.v | grep -c '^<')" = 1
	! $(four_state_netlist) $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.v . \
		$(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist +test=reset_idle > $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.log
	cat $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.log
	grep -q '^FAIL +test=reset_idle: exit [1-9][0-9]*, no verdict, ' $(NETLIST_FOUR_STATE_NEGATIVE)/cut_netlist.log

# hold cells and setup slack of a final layout, taken apart
# HOLD_SIGNOFF is a sign-off timing folder, whose endpoint slack the flow's is compared with.
# HOLD_STAGES lists earlier stage databases in flow order, and may be empty.
HOLD_DB ?= $(FINAL).odb
HOLD_SPEF ?= $(FINAL).spef
HOLD_STAGES ?= $(wildcard $(FLOW)/3_place.odb $(FLOW)/4_cts.odb $(FLOW)/5_route.odb $(FLOW)/5_hold.odb $(FLOW)/5_recover.odb \
	$(FLOW)/6_final.odb)
HOLD_SIGNOFF ?= build/signoff/$(DESIGN)/timing
HOLD_OUT ?= build/hold_breakdown
# The sessions only read the layout, so they take fewer threads than its stages. The count is
# private, so that a layout stage that make runs first keeps the count that it repeats at.
HOLD_THREADS ?= 4
hold_session = HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$(1) HOLD_VIEW=$(2) \
	HOLD_REPORT=$(HOLD_OUT)/reports/$(1)_$(2).txt $(LAYOUT) scripts/hold_breakdown.tcl \
	> $(HOLD_OUT)/logs/$(1)_$(2).log 2>&1

.PHONY: hold-breakdown hold-breakdown-sessions hold-breakdown-negative
hold-breakdown-sessions: private NUM_THREADS := $(HOLD_THREADS)
hold-breakdown: hold-breakdown-sessions scripts/hold_breakdown.py
	python3 scripts/hold_breakdown.py --reports $(HOLD_OUT)/reports --signoff $(HOLD_SIGNOFF) \
		--stages $(basename $(notdir $(HOLD_STAGES))) --out $(HOLD_OUT) | tee $(HOLD_OUT)/hold_breakdown.txt

hold-breakdown-sessions: $(HOLD_DB) $(HOLD_SPEF) $(HOLD_STAGES) scripts/hold_breakdown.tcl scripts/hold_stages.tcl $(SETTINGS) $(CONSTRAINTS)
	rm -rf $(HOLD_OUT)/reports $(HOLD_OUT)/logs
	mkdir -p $(HOLD_OUT)/reports $(HOLD_OUT)/logs
	$(call hold_session,fast,func)
	$(call hold_session,fast,shift)
	$(call hold_session,fast,flow)
	$(call hold_session,slow,func)
	for database in $(HOLD_STAGES); do \
		stage=$$(basename $$database .odb); \
		HOLD_STAGE_DB=$$database HOLD_REPORT=$(HOLD_OUT)/reports/stage_$$stage.txt $(LAYOUT) scripts/hold_stages.tcl \
			> $(HOLD_OUT)/logs/stage_$$stage.log 2>&1 || exit 1; \
	done

# the tables on broken copies of the reports and of the sign-off rows, each of which must fail
# with the line that its case expects, after the intact copy has passed
HOLD_NEGATIVE := build/hold_breakdown_negative

hold-breakdown-negative: scripts/hold_breakdown.py $(wildcard tests/cases/hold_breakdown/*.sed)
	@test -f $(HOLD_OUT)/reports/slow_func.txt || { echo "hold-breakdown-negative: run make hold-breakdown first"; exit 1; }
	python3 scripts/hold_breakdown.py --reports $(HOLD_OUT)/reports --signoff $(HOLD_SIGNOFF) \
		--stages $(basename $(notdir $(HOLD_STAGES))) --out $(HOLD_NEGATIVE)/intact > $(HOLD_NEGATIVE).log 2>&1 \
		|| { echo "MISS the intact reports fail: $$(tail -1 $(HOLD_NEGATIVE).log)"; exit 1; }
	@echo "PASS the intact reports pass: $$(tail -1 $(HOLD_NEGATIVE).log)"
	for case in tests/cases/hold_breakdown/*.sed; do \
		name=$$(basename $$case .sed); \
		file=$$(sed -n '1s/^# file: //p' $$case); \
		rm -rf $(HOLD_NEGATIVE)/$$name && mkdir -p $(HOLD_NEGATIVE)/$$name/reports; \
		cp $(HOLD_OUT)/reports/*.txt $(HOLD_NEGATIVE)/$$name/reports/; \
		for mode in func shift; do \
			mkdir -p $(HOLD_NEGATIVE)/$$name/signoff/$$mode/FF; \
			if [ "$$file" = signoff/$$mode/FF/sta.tsv ]; then \
				cp $(HOLD_SIGNOFF)/$$mode/FF/sta.tsv $(HOLD_NEGATIVE)/$$name/signoff/$$mode/FF/; \
			else \
				ln -s $(abspath $(HOLD_SIGNOFF))/$$mode/FF/sta.tsv $(HOLD_NEGATIVE)/$$name/signoff/$$mode/FF/; \
			fi; \
		done; \
		test -f $(HOLD_NEGATIVE)/$$name/$$file || { echo "MISS $$name: no file $$file"; exit 1; }; \
		sed -i -f $$case $(HOLD_NEGATIVE)/$$name/$$file; \
		if python3 scripts/hold_breakdown.py --reports $(HOLD_NEGATIVE)/$$name/reports --signoff $(HOLD_NEGATIVE)/$$name/signoff \
				--stages $(basename $(notdir $(HOLD_STAGES))) --out $(HOLD_NEGATIVE)/$$name > $(HOLD_NEGATIVE)/$$name.log 2>&1; then \
			echo "MISS $$name passed"; exit 1; \
		fi; \
		grep -qF -- "$$(sed -n '2s/^# expect: //p' $$case)" $(HOLD_NEGATIVE)/$$name.log \
			|| { echo "MISS $$name failed for another reason: $$(tail -1 $(HOLD_NEGATIVE)/$$name.log)"; exit 1; }; \
		echo "PASS $$name fails as it must: $$(tail -1 $(HOLD_NEGATIVE)/$$name.log)"; \
	done

# Boundary figures of the views and the sign-off folder of this layout beside those of an earlier
# release, for the integration notes. The earlier release's folders must be given.
BOUNDARY_BEFORE ?=
BOUNDARY_AFTER ?= $(HANDOFF)
BOUNDARY_SIGNOFF_BEFORE ?=
BOUNDARY_SIGNOFF_AFTER ?= build/signoff/$(DESIGN)
BOUNDARY_BEFORE_NAME ?= before
BOUNDARY_AFTER_NAME ?= after
BOUNDARY_PARTS ?= views,clocks,port-hold
BOUNDARY_OUT ?= build/boundary_compare
# the grade whose period and budgets give the partner clock windows: signoff/$(DESIGN)_1600.limits.toml
# with the faster grade's sign-off folder
BOUNDARY_LIMITS ?= signoff/$(DESIGN).limits.toml
boundary_given = test -n "$(BOUNDARY_SIGNOFF_BEFORE)" $(if $(findstring views,$(BOUNDARY_PARTS)),-a -n "$(BOUNDARY_BEFORE)") \
	|| { echo "$@: give BOUNDARY_SIGNOFF_BEFORE and BOUNDARY_BEFORE, the earlier release's folders"; exit 1; }

.PHONY: boundary-compare boundary-compare-negative
boundary-compare: scripts/boundary_compare.py scripts/boundary_table.py $(BOUNDARY_LIMITS)
	@$(boundary_given)
	rm -rf $(BOUNDARY_OUT) && mkdir -p $(BOUNDARY_OUT)
	$(PYTHON_EXE) scripts/boundary_compare.py --limits $(BOUNDARY_LIMITS) --design $(DESIGN) \
		$(if $(findstring views,$(BOUNDARY_PARTS)),--views $(BOUNDARY_BEFORE) $(BOUNDARY_AFTER)) \
		--signoff $(BOUNDARY_SIGNOFF_BEFORE) $(BOUNDARY_SIGNOFF_AFTER) \
		--names '$(BOUNDARY_BEFORE_NAME)' '$(BOUNDARY_AFTER_NAME)' --parts $(BOUNDARY_PARTS) --out $(BOUNDARY_OUT) \
		| tee $(BOUNDARY_OUT)/summary.txt

# broken copies of the same inputs, each of which must fail with the line that its case expects
boundary-compare-negative: scripts/boundary_compare.py scripts/boundary_compare_negative.sh $(wildcard tests/cases/boundary_compare/*.sed)
	@$(boundary_given)
	DESIGN=$(DESIGN) PYTHON_EXE=$(PYTHON_EXE) scripts/boundary_compare_negative.sh build/boundary_compare_negative \
		$(BOUNDARY_BEFORE) $(BOUNDARY_AFTER) $(BOUNDARY_SIGNOFF_BEFORE) $(BOUNDARY_SIGNOFF_AFTER)
