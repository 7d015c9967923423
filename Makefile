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

.PHONY: all floorplan place picture check-floorplan ci cts route finish views signoff clean-layout content-force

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
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench --out build/signoff_ci
	signoff run signoff/$(DESIGN_TOP).toml --early $(LAYOUT)/2_place.def --out build/signoff_early

# later stages
cts route finish views signoff:
	@echo "make $@: this stage is not written yet" >&2
	@exit 1

clean-layout:
	rm -rf $(LAYOUT)/1_* $(LAYOUT)/2_* $(LAYOUT)/reports $(LAYOUT)/layout.png $(STAMPS)
