SHELL := /bin/bash

all: place picture check-floorplan

include tools/tools.mk

THREADS := 8
LAYOUT := build/layout
STAMPS := $(LAYOUT)/stamps

export FLOW_THREADS := $(THREADS)
export KIT_PLATFORM := $(CURDIR)/build/kit/platform.tcl
export NETLIST := $(CURDIR)/$(SYN_NETLIST)
export FUNC_SDC := $(CURDIR)/constraints/func.sdc
export LAYOUT_DIR := $(CURDIR)/$(LAYOUT)

FLOORPLAN_INPUTS := $(SYN_NETLIST) constraints/func.sdc $(KIT_STAMP) \
	flow/settings.tcl flow/util.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.sum flow/place.tcl flow/scan_stitch.tcl
PICTURE_INPUTS := $(STAMPS)/place.sum flow/picture.tcl

.PHONY: all floorplan place picture check-floorplan ci cts route finish gds views eco clock-skew scan-shift vt-check own-checks bad-inputs reset-xcheck-final signoff clean-layout content-force

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content, not on a new date.
content-force:

$(STAMPS)/%.sum: content-force
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS)
$(STAMPS)/place.sum: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/place.sum: $(PLACE_INPUTS)
$(STAMPS)/picture.sum: STAGE_INPUTS = $(PICTURE_INPUTS)
$(STAMPS)/picture.sum: $(PICTURE_INPUTS)

# floorplan stage
$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LAYOUT)
	set -o pipefail; $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT)/1_floorplan.log

floorplan: $(LAYOUT)/1_floorplan.odb

# placement stage
$(LAYOUT)/2_place.odb: $(STAMPS)/place.sum $(LAYOUT)/1_floorplan.odb
	set -o pipefail; $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT)/2_place.log

$(LAYOUT)/2_place.def $(LAYOUT)/2_place.v: $(LAYOUT)/2_place.odb

place: $(LAYOUT)/2_place.odb

# picture
$(LAYOUT)/layout.png: $(STAMPS)/picture.sum $(LAYOUT)/2_place.def
	set -o pipefail; QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log
	test -s $@

picture: $(LAYOUT)/layout.png

check-floorplan: $(LAYOUT)/2_place.odb
	python3 checks/floorplan_check.py --floorplan $(LAYOUT)/1_floorplan.def --placed $(LAYOUT)/2_place.def \
		--settings flow/settings.tcl --kit build/kit/platform.tcl

ci: place check-floorplan eq-placed
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run signoff/$(DESIGN_TOP).toml --early $(LAYOUT)/2_place.def --out build/signoff_early

# clock trees, repair, routing and the final layout
CTS_INPUTS := $(STAMPS)/place.sum flow/cts.tcl flow/settings_route.tcl
ROUTE_INPUTS := $(STAMPS)/cts.sum flow/route.tcl
FINAL_INPUTS := $(STAMPS)/route.sum flow/final.tcl
ECO_INPUTS := $(STAMPS)/final.sum flow/eco.tcl flow/settings_route.tcl
GDS_INPUTS := $(STAMPS)/eco.sum flow/gds.py
# the layout that is signed off and handed over: the final one after the ECO round
SIGNED := $(LAYOUT)/6_eco

$(STAMPS)/cts.sum: STAGE_INPUTS = $(CTS_INPUTS) $(LAYOUT)/2_place.odb
$(STAMPS)/cts.sum: $(CTS_INPUTS) $(LAYOUT)/2_place.odb
$(STAMPS)/route.sum: STAGE_INPUTS = $(ROUTE_INPUTS) $(LAYOUT)/3_cts.odb
$(STAMPS)/route.sum: $(ROUTE_INPUTS) $(LAYOUT)/3_cts.odb
$(STAMPS)/final.sum: STAGE_INPUTS = $(FINAL_INPUTS) $(LAYOUT)/4_route.odb
$(STAMPS)/final.sum: $(FINAL_INPUTS) $(LAYOUT)/4_route.odb
$(STAMPS)/eco.sum: STAGE_INPUTS = $(ECO_INPUTS) $(LAYOUT)/5_final.odb $(LAYOUT)/5_final.spef
$(STAMPS)/eco.sum: $(ECO_INPUTS) $(LAYOUT)/5_final.odb $(LAYOUT)/5_final.spef
$(STAMPS)/gds.sum: STAGE_INPUTS = $(GDS_INPUTS) $(SIGNED).def
$(STAMPS)/gds.sum: $(GDS_INPUTS) $(SIGNED).def

$(LAYOUT)/3_cts.odb: $(STAMPS)/cts.sum
	set -o pipefail; $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT)/3_cts.log

$(LAYOUT)/4_route.odb: $(STAMPS)/route.sum
	set -o pipefail; $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT)/4_route.log

$(LAYOUT)/5_final.odb: $(STAMPS)/final.sum
	set -o pipefail; $(PNR) flow/final.tcl 2>&1 | tee $(LAYOUT)/5_final.log

$(LAYOUT)/5_final.def $(LAYOUT)/5_final.v $(LAYOUT)/5_final.spef: $(LAYOUT)/5_final.odb

# ECO round on the routed database: port buffers, then setup and hold
$(SIGNED).odb: $(STAMPS)/eco.sum
	set -o pipefail; $(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT)/6_eco.log

$(SIGNED).def $(SIGNED).v $(SIGNED).spef: $(SIGNED).odb

$(LAYOUT)/$(DESIGN_TOP).gds: $(STAMPS)/gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(SIGNED).def --out $@ 2>&1 | tee $(LAYOUT)/gds.log

cts: $(LAYOUT)/3_cts.odb
route: $(LAYOUT)/4_route.odb
finish: $(LAYOUT)/5_final.odb
eco: $(SIGNED).odb
gds: $(LAYOUT)/$(DESIGN_TOP).gds

# picture of the final layout for the documents
doc/layout.png: $(SIGNED).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(SIGNED).def PICTURE_PNG=$(CURDIR)/$(LAYOUT)/final.png \
		openroad -exit -no_splash flow/picture.tcl
	convert $(LAYOUT)/final.png -resize 800x -colors 64 $@

# own checks on the final layout
clock-skew: $(SIGNED).odb
	CORNER=slow DATABASE=$(SIGNED).odb SPEF=$(SIGNED).spef $(PNR) checks/clock_skew.tcl
	CORNER=fast DATABASE=$(SIGNED).odb SPEF=$(SIGNED).spef $(PNR) checks/clock_skew.tcl

build/scan/files.f build/scan/netlist.f: $(SIGNED).v $(LAYOUT)/2_place.v checks/scan_chains.py
	python3 checks/scan_chains.py $(SIGNED).v --reference $(LAYOUT)/2_place.v --out build/scan

scan-shift: build/scan/files.f
	$(SIM_RUN) -f build/scan/files.f --top scan_shift_tb

vt-check: $(SIGNED).v $(LAYOUT)/$(DESIGN_TOP).gds
	python3 checks/vt_check.py $(SYN_NETLIST) $(LAYOUT)/2_place.v $(SIGNED).v $(LAYOUT)/$(DESIGN_TOP).gds

# each own check fed a bad copy of its input must fail
bad-inputs: $(SIGNED).v $(SIGNED).odb $(SIGNED).spef $(LAYOUT)/2_place.def
	PNR="$(PNR)" checks/bad_inputs.sh $(LAYOUT) $(SIM_RUN)

own-checks: check-floorplan clock-skew scan-shift vt-check reset-xcheck reset-xcheck-final eq-final bad-inputs

# the whole sign-off, from a clean checkout to GDS
signoff: gds own-checks
	signoff run signoff/$(DESIGN_TOP).toml

# hand-off views: GDS, abstract LEF, a timing view for each corner (each in
# a session of its own), the final netlist, its parasitics and the SDC
VIEWS := build/views
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(SIGNED).odb $(SIGNED).spef flow/views.tcl constraints/func.sdc
	mkdir -p $(VIEWS)
	set -o pipefail; VIEW_CORNER=$* VIEW_DIR=$(CURDIR)/$(VIEWS) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/$*.log

# the abstract's obstructions clipped to the L, so that the notch stays free
$(VIEWS)/$(DESIGN_TOP).lef: $(VIEWS)/$(DESIGN_TOP)_slow.lib flow/lef_l_shape.py
	python3 flow/lef_l_shape.py --def $(SIGNED).def --lef $(VIEWS)/$(DESIGN_TOP)_box.lef --out $@

views: gds $(VIEWS)/$(DESIGN_TOP)_slow.lib $(VIEWS)/$(DESIGN_TOP)_typical.lib $(VIEWS)/$(DESIGN_TOP)_fast.lib $(VIEWS)/$(DESIGN_TOP).lef
	cp $(LAYOUT)/$(DESIGN_TOP).gds $(SIGNED).v $(SIGNED).spef $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	ls -l $(VIEWS)

clean-layout:
	rm -rf $(LAYOUT)/[1-6]_* $(LAYOUT)/reports $(LAYOUT)/layout.png $(LAYOUT)/*.gds $(STAMPS)
