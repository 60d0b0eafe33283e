DESIGN := colobus_me
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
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
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# a stage runs when the hash of its inputs changes (scripts/stamp.sh)
STAMP = @scripts/stamp.sh $@ $(filter-out FORCE,$^)
layout = mkdir -p $(FLOW)/logs $(FLOW)/reports && $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(FLOW)/logs/$(1).log

.PHONY: all synth floorplan place cts route finish eco picture check-floorplan check-vt signoff-early clean FORCE

all: finish

synth: $(SYNTH)/$(DESIGN).v
floorplan: $(FLOW)/2_3_pdn.odb
place: $(FLOW)/3_place.odb
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
finish: $(FLOW)/6_final.gds
eco: $(FLOW)/7_eco.odb
picture: $(FLOW)/$(DESIGN).png

# synthesis
$(SYNTH)/synth.sum: FORCE $(RTL) design.json tools/synth.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/synth.sum
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $@ $(SYNTH) $(RTL) 2>&1 | tee $(SYNTH)/synth.log

# floorplan, scan flops and power grid
$(FLOW)/floorplan.sum: FORCE $(SYNTH)/$(DESIGN).v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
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
$(FLOW)/place.sum: FORCE $(FLOW)/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/3_place.odb $(FLOW)/3_place.def &: $(FLOW)/place.sum
	$(call layout,place)

# clock tree
$(FLOW)/cts.sum: FORCE $(FLOW)/3_place.odb flow/cts.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/4_cts.odb: $(FLOW)/cts.sum
	$(call layout,cts)

# routing
$(FLOW)/route.sum: FORCE $(FLOW)/4_cts.odb flow/route.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/5_route.odb: $(FLOW)/route.sum
	$(call layout,route)

# fill, final views and GDS
$(FLOW)/finish.sum: FORCE $(FLOW)/5_route.odb flow/finish.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef &: $(FLOW)/finish.sum
	$(call layout,finish)

$(FLOW)/gds.sum: FORCE $(FLOW)/6_final.def flow/gds_merge.py
	$(STAMP)

$(FLOW)/6_final.gds: $(FLOW)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(PLATFORM)/KLayout/asap7.lyt $(FLOW)/6_final.def $@ $(LEFS) $(CELL_GDS)

# scripted fixes on the routed database
$(FLOW)/eco.sum: FORCE $(FLOW)/6_final.odb $(FLOW)/6_final.spef flow/eco.tcl $(SETTINGS) $(CONSTRAINTS)
	$(STAMP)

$(FLOW)/7_eco.odb: $(FLOW)/eco.sum
	$(call layout,eco)

# picture of the layout
$(FLOW)/$(DESIGN).png: $(FLOW)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_init -exit flow/picture.tcl

# own checks and the early sign-off on the placed design
check-floorplan: $(FLOW)/3_place.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-vt: $(FLOW)/6_final.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_vt_share.tcl

signoff-early: $(FLOW)/3_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out build/signoff-early

clean:
	rm -rf $(SYNTH) $(FLOW) build/signoff-early
