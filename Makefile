SHELL := /bin/bash

all: place picture check-floorplan

# release 1.1 works on a patched copy of the sources
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := eco/bench.patch eco/model.patch eco/rtl.patch
ECO_BASE := $(DESIGN_RTL) $(wildcard tb/*.sv model/*.py tests/*.py tests/cases/* sim/*.sv) design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(DESIGN_RTL))
ECO_LAYOUT := $(ECO)/layout
ECO_SIGNED := $(ECO_LAYOUT)/7_eco

# release 1.0 by default; the bases of both grades run these rules with their
# own folders, constraints and settings (G800_VARS and G900_VARS below)
LAYOUT ?= build/layout
FLOW_SDC ?= constraints/func.sdc
FLOW_SDC_DEPS ?= $(FLOW_SDC)
GRADE_SETTINGS ?=
# settings files that the grade's own settings read in turn, and the ones
# that the checks parse
GRADE_SETTINGS_DEPS ?=
CHECK_SETTINGS ?= $(GRADE_SETTINGS)
CTS_SCRIPT ?= flow/cts.tcl
SCAN_DIR ?= build/scan

include tools/tools.mk
include flow/paths.mk

THREADS := 8
STAMPS := $(LAYOUT)/stamps

export FLOW_THREADS := $(THREADS)
export KIT_PLATFORM := $(CURDIR)/build/kit/platform.tcl
export NETLIST := $(CURDIR)/$(SYN_NETLIST)
export FUNC_SDC := $(CURDIR)/$(FLOW_SDC)
export GRADE_SETTINGS
export LAYOUT_DIR := $(CURDIR)/$(LAYOUT)

FLOORPLAN_INPUTS := $(SYN_NETLIST) $(FLOW_SDC_DEPS) $(GRADE_SETTINGS) $(GRADE_SETTINGS_DEPS) $(KIT_STAMP) \
	flow/settings.tcl flow/util.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.sum flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
PICTURE_INPUTS := $(STAMPS)/place.sum flow/picture.tcl


.PHONY: views-1.0 eco-src eco-layout eco-gds eco-clock-skew eco-scan-shift eco-vt-check eco-hold-census eco-own-checks
.PHONY: spare-check spare-check-placed bad-spares all floorplan place picture check-floorplan ci cts route finish gds views eco hold-census clock-skew scan-shift vt-check own-checks bad-inputs reset-xcheck-final signoff clean-layout content-force scan-enable-timing

# content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content, not on a new date.
content-force:

# Each run writes its own temporary file, so that two makes that reach one
# stamp at once do not race.
build/%.sum: content-force
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) >$@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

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
		--settings flow/settings.tcl $(CHECK_SETTINGS) --kit build/kit/platform.tcl $(FLOORPLAN_FINAL)

# The base revisions are the delivered design: both run the copy's bench at
# their periods, with the gating checks and the tests of the earlier
# survivors, and the 900 MHz one is placed with its spare islands and
# proved, since the 800 MHz one's placement carries the listed ring island
# miss. Release 1.0 keeps its bench, since make signoff signs it off as the
# reference of the outline and pins. Each configuration's planted faults run
# too, and each must fail a run of the bench.
ci: lp900-place lp900-check-floorplan lp900-spare-check-placed lp900-eq-placed build/lp800/design.json \
	lp-gating lp-survivors lp-mutant-answers
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,faults --out build/signoff_ci
	signoff run signoff/$(DESIGN_TOP)_800_lp.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff_ci_800_lp
	signoff run signoff/$(DESIGN_TOP)_900_lp.toml --only lock,design,bench,faults --out build/signoff_ci_900_lp
	signoff run signoff/$(DESIGN_TOP)_900_lp.toml --early build/lp900/layout/2_place.def --out build/signoff_early_900_lp

# clock trees, repair, routing and the final layout
HOOK_INPUTS := flow/hooks.tcl tools/pnr_hooks_route.tcl $(GRADE_SETTINGS) $(GRADE_SETTINGS_DEPS)
CTS_INPUTS := $(STAMPS)/place.sum $(CTS_SCRIPT) $(CTS_SCRIPT_DEPS) flow/scan_order.tcl flow/settings_route.tcl $(HOOK_INPUTS)
ROUTE_INPUTS := $(STAMPS)/cts.sum flow/route.tcl $(HOOK_INPUTS)
FINAL_INPUTS := $(STAMPS)/route.sum flow/final.tcl flow/extract.tcl
ECO_INPUTS := $(STAMPS)/final.sum flow/eco.tcl flow/slew.tcl flow/settings_route.tcl $(HOOK_INPUTS)
GDS_INPUTS := $(STAMPS)/eco.sum flow/gds.py
# the layout that is signed off and handed over: the final one after the ECO round
SIGNED := $(LAYOUT)/6_eco

$(STAMPS)/cts.sum: STAGE_INPUTS = $(CTS_INPUTS) $(LAYOUT)/2_place.odb
$(STAMPS)/cts.sum: $(CTS_INPUTS) $(LAYOUT)/2_place.odb
$(STAMPS)/route.sum: STAGE_INPUTS = $(ROUTE_INPUTS) $(LAYOUT)/3_cts.odb
$(STAMPS)/route.sum: $(ROUTE_INPUTS) $(LAYOUT)/3_cts.odb
$(STAMPS)/final.sum: STAGE_INPUTS = $(FINAL_INPUTS) $(LAYOUT)/4_route.odb
$(STAMPS)/final.sum: $(FINAL_INPUTS) $(LAYOUT)/4_route.odb
$(STAMPS)/eco.sum: STAGE_INPUTS = $(ECO_INPUTS) $(LAYOUT)/5_final.odb $(LAYOUT)/5_final_rc.spef
$(STAMPS)/eco.sum: $(ECO_INPUTS) $(LAYOUT)/5_final.odb $(LAYOUT)/5_final_rc.spef
$(STAMPS)/gds.sum: STAGE_INPUTS = $(GDS_INPUTS) $(SIGNED).def
$(STAMPS)/gds.sum: $(GDS_INPUTS) $(SIGNED).def

$(LAYOUT)/3_cts.odb: $(STAMPS)/cts.sum
	set -o pipefail; $(PNR) $(CTS_SCRIPT) 2>&1 | tee $(LAYOUT)/3_cts.log

$(LAYOUT)/4_route.odb: $(STAMPS)/route.sum
	set -o pipefail; $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT)/4_route.log

# The ECO round times on parasitics from the open extractor, as sign-off
# extracts them, because the router's own extraction splits long wires
# differently and read up to 10 ps less hold on gated clock branches.
$(LAYOUT)/5_final.odb: $(STAMPS)/final.sum
	set -o pipefail; $(PNR) flow/final.tcl 2>&1 | tee $(LAYOUT)/5_final.log
	set -o pipefail; EXTRACT_DEF=$(CURDIR)/$(LAYOUT)/5_final.def EXTRACT_SPEF=$(CURDIR)/$(LAYOUT)/5_final_rc.spef \
		openroad -exit -no_splash flow/extract.tcl 2>&1 | tee $(LAYOUT)/5_final_rc.log

$(LAYOUT)/5_final.def $(LAYOUT)/5_final.v $(LAYOUT)/5_final.spef $(LAYOUT)/5_final_rc.spef: $(LAYOUT)/5_final.odb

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

# picture of the release 1.1 layout for the documents
doc/layout.png: $(ECO_SIGNED).def flow/picture.py
	python3 flow/picture.py --platform $(KIT_PLATFORM) --def $(ECO_SIGNED).def --out $@

# where the ECO of release 1.1 added and removed cells
doc/eco_cells.png: $(SIGNED).def $(ECO_SIGNED).def flow/eco_picture.py
	python3 flow/eco_picture.py --before $(SIGNED).def --after $(ECO_SIGNED).def --out $@

# hold cells of the final layout by the endpoint that they serve
hold-census: $(SIGNED).odb flow/hold_census.tcl
	DATABASE=$(SIGNED).odb CENSUS_OUT=$(LAYOUT)/reports/hold_census.txt $(PNR) flow/hold_census.tcl

# own checks on the final layout
SKEW_SPEF ?= $(SIGNED).spef
clock-skew: $(SIGNED).odb $(SKEW_SPEF)
	CORNER=slow DATABASE=$(SIGNED).odb SPEF=$(SKEW_SPEF) $(PNR) checks/clock_skew.tcl
	CORNER=fast DATABASE=$(SIGNED).odb SPEF=$(SKEW_SPEF) $(PNR) checks/clock_skew.tcl

# scan_en in shift mode, against its budget and each clock's edge at the ports
SHIFT_SDC ?= constraints/shift.sdc
scan-enable-timing: $(SIGNED).odb $(SKEW_SPEF) flow/scan_enable_timing.tcl $(SHIFT_SDC)
	mkdir -p $(LAYOUT)/reports
	set -o pipefail; for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(SIGNED).odb SPEF=$(SKEW_SPEF) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/scan_enable_timing.tcl | grep '^scan_en' || exit 1; \
	done | tee $(LAYOUT)/reports/scan_enable_timing.txt

$(SCAN_DIR)/files.f $(SCAN_DIR)/netlist.f &: $(SIGNED).v $(LAYOUT)/2_place.v checks/scan_chains.py
	python3 checks/scan_chains.py $(SIGNED).v --reference $(LAYOUT)/2_place.v --out $(SCAN_DIR)

scan-shift: $(SCAN_DIR)/files.f
	$(SIM_RUN) -f $(SCAN_DIR)/files.f --top scan_shift_tb

vt-check: $(SIGNED).v $(LAYOUT)/$(DESIGN_TOP).gds
	python3 checks/vt_check.py $(SYN_NETLIST) $(LAYOUT)/2_place.v $(SIGNED).v $(LAYOUT)/$(DESIGN_TOP).gds

# spare islands of a base: complete, tied, open, on their chains and clocks,
# where placement left them, and covering every cell and signal port
spare-check: $(SIGNED).def $(SIGNED).v $(LAYOUT)/2_place.def checks/spare_check.py checks/floorplan_check.py $(CHECK_SETTINGS)
	python3 checks/spare_check.py --settings $(CHECK_SETTINGS) --placed $(LAYOUT)/2_place.def \
		--def $(SIGNED).def --netlist $(SIGNED).v --report $(LAYOUT)/reports/spare_check.txt

# the spare check fed bad copies of a base's layout must fail
bad-spares: $(SIGNED).def $(SIGNED).v $(LAYOUT)/2_place.def $(LAYOUT)/2_place.v checks/bad_spares.sh checks/spare_check.py
	checks/bad_spares.sh $(LAYOUT)

spare-check-placed: $(LAYOUT)/2_place.def $(LAYOUT)/2_place.v checks/spare_check.py checks/floorplan_check.py $(CHECK_SETTINGS)
	python3 checks/spare_check.py --settings $(CHECK_SETTINGS) --placed $(LAYOUT)/2_place.def \
		--def $(LAYOUT)/2_place.def --netlist $(LAYOUT)/2_place.v --report $(LAYOUT)/reports/spare_check_placed.txt

# each own check fed a bad copy of its input must fail
bad-inputs: $(SIGNED).v $(SIGNED).odb $(SIGNED).spef $(LAYOUT)/2_place.def
	PNR="$(PNR)" checks/bad_inputs.sh $(LAYOUT) $(SIM_RUN)

own-checks: check-floorplan clock-skew scan-shift vt-check reset-xcheck reset-xcheck-final eq-final eq-mutants bad-inputs

# the whole sign-off, from a clean checkout to GDS: release 1.0, whose
# outline, pins and abstract the base revisions keep, and the base revisions
# of both grades, each run whether or not another passed
# The base revisions' own checks run beside the sign-off runs, which go one
# at a time, and a miss among them still leaves every sign-off verdict; their
# output is in build/lp_checks.log. The release 1.1 ECO, the bases of release
# 1.3 and the metal-only change of release 1.4, whose rules follow, are built
# and signed off at commit 67ff337.
signoff: gds own-checks lp800-gds lp900-gds
	$(MAKE) -k -j2 lp800-own-checks lp900-own-checks lp-gating lp-survivors lp-mutant-answers >build/lp_checks.log 2>&1 & lp_checks=$$!; \
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml || status=1; \
	signoff run signoff/$(DESIGN_TOP)_800_lp.toml || status=1; \
	signoff run signoff/$(DESIGN_TOP)_900_lp.toml || status=1; \
	if wait $$lp_checks; then echo "own checks of the base revisions: passed"; \
	else echo "own checks of the base revisions: FAILED, see build/lp_checks.log"; status=1; fi; \
	exit $$status

# hand-off views: GDS, abstract LEF, a timing view for each corner (each in
# a session of its own), the final netlist, its parasitics and the SDC
# Release 1.1 is handed over from the ECO layout into build/views, and
# views-1.0 builds release 1.0's into build/views_1_0.
VIEWS ?= build/views
VIEW_LAYOUT ?= $(ECO_LAYOUT)
VIEW_SIGNED ?= $(ECO_SIGNED)
VIEW_SIGNOFF ?= build/signoff/$(DESIGN_TOP)_eco
VIEW_WORK := $(VIEWS)/work
VIEW_SDC_PREFIX ?=
# another abstract whose size and pins this one must equal, for a grade
LEF_SAME_AS ?=
# the shift constraints whose clocks the scan description gives; a grade's
# are read as the views wrote them, with the numbers resolved
VIEW_SHIFT_SDC ?= constraints/shift.sdc
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(DESIGN_TOP).gds $(DESIGN_TOP).v $(DESIGN_TOP)_pg.v $(DESIGN_TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc) $(DESIGN_TOP)_scan.rst $(DESIGN_TOP)_scan.json

# a base's views add the list of its spare cells
SPARE_LIST ?=
ifneq ($(SPARE_LIST),)
VIEW_FILES += $(DESIGN_TOP)_spares.csv
endif

# a changed base's list marks the spares that its edit list uses
SPARE_EDITS ?=

$(VIEWS)/$(DESIGN_TOP)_spares.csv: $(VIEW_WORK)/signed.sha256 flow/spare_list.py checks/spare_check.py $(SPARE_EDITS)
	python3 flow/spare_list.py --def $(VIEW_SIGNED).def --netlist $(VIEW_SIGNED).v $(if $(SPARE_EDITS),--edits $(SPARE_EDITS)) --out $@

# a changed base's views add the masks that the change needs, from a
# comparison of its GDS with the base's by layer
MASK_BASE ?=
ifneq ($(MASK_BASE),)
VIEW_FILES += $(DESIGN_TOP)_masks.txt
endif

$(VIEWS)/$(DESIGN_TOP)_masks.txt: $(VIEW_WORK)/signed.sha256 flow/mask_diff.py $(MASK_BASE)
	$(PYTHON_EXE) flow/mask_diff.py $(MASK_BASE) $(VIEW_LAYOUT)/$(DESIGN_TOP).gds --same-base --same $(MASK_KEPT) \
		--threads 4 --report $@

# The views are taken from the layout files as they stand and never rebuild
# them. They need a sign-off run (make signoff) whose report names the same
# DEF and GDS, and its parasitics. The stamp changes only with their content.
$(VIEW_WORK)/signed.sha256: content-force
	@mkdir -p $(@D)
	@for file in $(VIEW_SIGNED).def $(VIEW_LAYOUT)/$(DESIGN_TOP).gds; do \
		sum=$$(sha256sum <$$file | cut -c1-64); \
		grep -q "\"$$file\": \"$$sum\"" $(VIEW_SIGNOFF)/report.json || \
			{ echo "views: $(VIEW_SIGNOFF)/report.json is not of $$file as it stands" >&2; exit 1; }; \
	done
	@sha256sum $(VIEW_SIGNED).def $(VIEW_SIGNED).v $(VIEW_LAYOUT)/$(DESIGN_TOP).gds \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_SIGNOFF)/parasitics/$(corner).spef) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/$(DESIGN_TOP).gds: $(VIEW_WORK)/signed.sha256
	cp $(VIEW_LAYOUT)/$(DESIGN_TOP).gds $@

# Parasitics are sign-off's extraction at each corner, with which the block
# was signed off. The flow's own SPEF has no via resistance.
$(VIEWS)/$(DESIGN_TOP)_%.spef: $(VIEW_WORK)/signed.sha256
	cp $(VIEW_SIGNOFF)/parasitics/$*.spef $@

# timing models, one corner a session
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS)/$(DESIGN_TOP)_%.spef flow/views.tcl $(FLOW_SDC_DEPS)
	set -o pipefail; VIEW_CORNER=$* VIEW_DIR=$(CURDIR)/$(VIEWS) VIEW_DEF=$(CURDIR)/$(VIEW_SIGNED).def \
		$(PNR) flow/views.tcl 2>&1 | tee $(VIEW_WORK)/$*.log

$(VIEW_WORK)/$(DESIGN_TOP)_pg.v $(VIEW_WORK)/$(DESIGN_TOP)_box.lef $(VIEW_WORK)/$(DESIGN_TOP)_layout.v: $(VIEWS)/$(DESIGN_TOP)_SS.lib

# The netlist handed over is the one that equivalence proved, once it is seen
# to hold the same lines as the netlist of the signed DEF.
$(VIEWS)/$(DESIGN_TOP).v: $(VIEW_WORK)/$(DESIGN_TOP)_layout.v
	cmp <(sort $(VIEW_SIGNED).v) <(sort $<)
	{ echo "// generated by the layout flow as $(VIEW_SIGNED).v"; cat $(VIEW_SIGNED).v; } >$@

$(VIEWS)/$(DESIGN_TOP)_pg.v: $(VIEW_WORK)/$(DESIGN_TOP)_pg.v
	{ echo "// generated by flow/views.tcl from $(VIEW_SIGNED).def, with supply pins"; cat $<; } >$@

$(VIEW_WORK)/vt_check.log: $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_pg.v checks/vt_check.py
	set -o pipefail; python3 checks/vt_check.py $(filter-out %.py,$^) | tee $@.new
	mv $@.new $@

# the abstract's obstructions clipped to the L, so that the notch stays free
$(VIEWS)/$(DESIGN_TOP).lef: $(VIEW_WORK)/$(DESIGN_TOP)_box.lef flow/lef_l_shape.py checks/lef_pins.py
	python3 flow/lef_l_shape.py --def $(VIEW_SIGNED).def --lef $< --out $(VIEW_WORK)/$(DESIGN_TOP).lef
	python3 checks/lef_pins.py --def $(VIEW_SIGNED).def $(VIEW_WORK)/$(DESIGN_TOP).lef $(LEF_SAME_AS)
	cp $(VIEW_WORK)/$(DESIGN_TOP).lef $@

# Each mode's constraints are written with the sign-off helpers resolved and
# must read back in a plain timer, without those helpers, to the same
# statements.
$(VIEWS)/$(DESIGN_TOP)_%.sdc: constraints/$(VIEW_SDC_PREFIX)%.sdc $(FLOW_SDC_DEPS) $(VIEWS)/$(DESIGN_TOP)_SS.spef $(VIEWS)/$(DESIGN_TOP).v \
		flow/views.tcl checks/sdc_readback.tcl
	set -o pipefail; VIEW_MODE=$* VIEW_SDC_PREFIX=$(VIEW_SDC_PREFIX) VIEW_DIR=$(CURDIR)/$(VIEWS) VIEW_DEF=$(CURDIR)/$(VIEW_SIGNED).def \
		$(PNR) flow/views.tcl 2>&1 | tee $(VIEW_WORK)/$*.log
	set -o pipefail; READBACK_SDC=$(VIEW_WORK)/$*.sdc READBACK_NETLIST=$(VIEWS)/$(DESIGN_TOP).v \
		READBACK_SPEF=$(VIEWS)/$(DESIGN_TOP)_SS.spef READBACK_OUT=$(VIEW_WORK)/$*_readback.sdc \
		sta -no_init -exit checks/sdc_readback.tcl 2>&1 | tee $(VIEW_WORK)/$*_readback.log
	cp $(VIEW_WORK)/$*.sdc $@

$(VIEWS)/$(DESIGN_TOP)_scan.rst $(VIEWS)/$(DESIGN_TOP)_scan.json &: $(VIEWS)/$(DESIGN_TOP).v checks/scan_chains.py \
		$(VIEW_SHIFT_SDC)
	python3 checks/scan_chains.py $< --describe $(VIEWS)/$(DESIGN_TOP)_scan --shift-sdc $(VIEW_SHIFT_SDC)

views-1.0:
	$(MAKE) views VIEWS=build/views_1_0 VIEW_LAYOUT=$(LAYOUT) VIEW_SIGNED=$(SIGNED) VIEW_SIGNOFF=build/signoff/$(DESIGN_TOP)

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEW_WORK)/vt_check.log
	{ echo "# generated by make views from $(VIEW_SIGNED), sign-off verdict" \
		"$$(grep -o '"verdict": "[A-Z]*"' $(VIEW_SIGNOFF)/report.json | cut -d'"' -f4)"; \
	  printf '%-26s %10s  %s\n' file bytes sha256; \
	  cd $(VIEWS) && for file in $(VIEW_FILES); do \
		printf '%-26s %10s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum <$$file | cut -c1-64); \
	  done; } >$(VIEWS)/MANIFEST.txt
	cat $(VIEWS)/MANIFEST.txt

# release 1.1: the patched copy of the RTL, model and testbench
# The copy starts from the release 1.0 sources and takes the patches of eco/
# in name order. Its design.json names the copy's files from the project's
# root, where sign-off runs the bench.

$(ECO_STAMPS)/src.sum: STAGE_INPUTS = $(ECO_BASE) $(ECO_PATCHES)
$(ECO_STAMPS)/src.sum: $(ECO_BASE) $(ECO_PATCHES)
# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model tests sim design.json $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) --no-backup-if-mismatch <$$patch || exit 1; done
	python3 $(1)/tests/gen_cases.py
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
		top = lambda names: [sys.argv[2] + "/" + name for name in names]; \
		design["files"] = top(design["files"]); design["bench"]["files"] = top(design["bench"]["files"]); \
		design["bench"]["data"] = top(design["bench"]["data"]); design["model"] = top([design["model"]])[0]; \
		json.dump(design, open(path, "w"), indent=2)' $(1)/design.json $(1)
endef

$(ECO_SRC)/design.json $(ECO_RTL) &: $(ECO_STAMPS)/src.sum
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-src: $(ECO_SRC)/design.json

# release 1.1: the functional ECO on the signed-off release 1.0 layout
# The depth bits and the flag of the head's output buffer are the registers
# whose function the patch alters, beside the new registers that the cone
# script finds on its own.
ECO_CHANGED := ^(argmax_head\.entry\[[0-2]\]\[([0-9]|1[01]|26)\]|o:depth_data\[26\])
ECO_START_INPUTS := $(SIGNED).def flow/extract.tcl flow/settings.tcl flow/settings_route.tcl
ECO_PATCH_INPUTS := $(SYN_NETLIST) $(ECO_SYN_NETLIST) flow/eco_cones.py
ECO_STAGE_INPUTS := $(ECO_STAMPS)/start.sum $(ECO_STAMPS)/patch.sum $(SIGNED).odb flow/functional_eco.tcl \
	flow/settings.tcl flow/settings_route.tcl flow/util.tcl $(HOOK_INPUTS)

$(ECO_STAMPS)/start.sum: STAGE_INPUTS = $(ECO_START_INPUTS)
$(ECO_STAMPS)/start.sum: $(ECO_START_INPUTS)
$(ECO_STAMPS)/patch.sum: STAGE_INPUTS = $(ECO_PATCH_INPUTS)
$(ECO_STAMPS)/patch.sum: $(ECO_PATCH_INPUTS)
$(ECO_STAMPS)/stage.sum: STAGE_INPUTS = $(ECO_STAGE_INPUTS) $(ECO_LAYOUT)/start_rc.spef $(ECO_LAYOUT)/eco_patch.tcl
$(ECO_STAMPS)/stage.sum: $(ECO_STAGE_INPUTS) $(ECO_LAYOUT)/start_rc.spef $(ECO_LAYOUT)/eco_patch.tcl
$(ECO_STAMPS)/gds.sum: STAGE_INPUTS = $(ECO_SIGNED).def flow/gds.py
$(ECO_STAMPS)/gds.sum: $(ECO_SIGNED).def flow/gds.py

# parasitics of the release 1.0 layout from the open extractor, as the
# release 1.0 ECO round timed it
$(ECO_LAYOUT)/start_rc.spef: $(ECO_STAMPS)/start.sum
	mkdir -p $(ECO_LAYOUT)
	set -o pipefail; EXTRACT_DEF=$(CURDIR)/$(SIGNED).def EXTRACT_SPEF=$(CURDIR)/$@ \
		openroad -exit -no_splash flow/extract.tcl 2>&1 | tee $(ECO_LAYOUT)/start_rc.log

$(ECO_LAYOUT)/eco_patch.tcl: $(ECO_STAMPS)/patch.sum
	mkdir -p $(ECO_LAYOUT)
	python3 flow/eco_cones.py $(SYN_NETLIST) $(ECO_SYN_NETLIST) --changed '$(ECO_CHANGED)' --out $@ \
		--lef $$(tclsh <<<'source build/kit/platform.tcl; puts [join [concat $$kit_cell_lefs $$kit_macro_lefs]]')

$(ECO_SIGNED).odb: $(ECO_STAMPS)/stage.sum
	set -o pipefail; LAYOUT_DIR=$(CURDIR)/$(ECO_LAYOUT) ECO_START_DB=$(CURDIR)/$(SIGNED).odb \
		ECO_START_SPEF=$(CURDIR)/$(ECO_LAYOUT)/start_rc.spef ECO_PATCH=$(CURDIR)/$(ECO_LAYOUT)/eco_patch.tcl \
		$(PNR) flow/functional_eco.tcl 2>&1 | tee $(ECO_LAYOUT)/7_eco.log


$(ECO_LAYOUT)/$(DESIGN_TOP).gds: $(ECO_STAMPS)/gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(ECO_SIGNED).def --out $@ 2>&1 | tee $(ECO_LAYOUT)/gds.log

$(ECO_SIGNED).def $(ECO_SIGNED).v $(ECO_SIGNED).spef $(ECO_LAYOUT)/7_stitched.v: $(ECO_SIGNED).odb

eco-layout: $(ECO_SIGNED).odb
eco-gds: $(ECO_LAYOUT)/$(DESIGN_TOP).gds

# own checks on the release 1.1 layout
eco-clock-skew: $(ECO_SIGNED).odb
	CORNER=slow DATABASE=$(ECO_SIGNED).odb SPEF=$(ECO_SIGNED).spef $(PNR) checks/clock_skew.tcl
	CORNER=fast DATABASE=$(ECO_SIGNED).odb SPEF=$(ECO_SIGNED).spef $(PNR) checks/clock_skew.tcl

$(ECO)/scan/files.f $(ECO)/scan/netlist.f &: $(ECO_SIGNED).v $(ECO_LAYOUT)/7_stitched.v checks/scan_chains.py
	python3 checks/scan_chains.py $(ECO_SIGNED).v --reference $(ECO_LAYOUT)/7_stitched.v --out $(ECO)/scan

eco-scan-shift: $(ECO)/scan/files.f
	$(SIM_RUN) -f $(ECO)/scan/files.f --top scan_shift_tb

eco-vt-check: $(ECO_SIGNED).v $(ECO_LAYOUT)/$(DESIGN_TOP).gds
	python3 checks/vt_check.py $(ECO_SYN_NETLIST) $(ECO_SIGNED).v $(ECO_LAYOUT)/$(DESIGN_TOP).gds

eco-hold-census: $(ECO_SIGNED).odb flow/hold_census.tcl
	DATABASE=$(ECO_SIGNED).odb CENSUS_OUT=$(ECO_LAYOUT)/reports/hold_census.txt $(PNR) flow/hold_census.tcl

eco-own-checks: eco-clock-skew eco-scan-shift eco-vt-check eco-reset-xcheck eco-reset-xcheck-final eco-eq-final eco-hold-census

clean-layout:
	rm -rf $(LAYOUT)/[1-6]_* $(LAYOUT)/reports $(LAYOUT)/layout.png $(LAYOUT)/*.gds $(STAMPS)

# release 1.3: tape-out bases of both grades
# New layouts of the patched copy with spare islands, in release 1.0's
# outline. Both read one constraint body (constraints/grade_func.sdc and
# grade_shift.sdc) with the numbers of constraints/grade_GRADE.sdc, and the
# settings of flow/base.tcl. They run the release 1.0 rules above in their own
# folders: make gGRADE-STAGE runs STAGE there, such as g800-place or g900-gds.
GRADES := 800 900
GRADE_SDC := constraints/grade_func.sdc
export GRADE

# a copy's design.json with core_clk at a grade's period: COPY GRADE_SDC OUT
GRADE_DESIGN = python3 -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
	period = float(re.search(r"^set grade_core_period (\d+)", open(sys.argv[2]).read(), re.M).group(1)) / 1000; \
	design["clocks"][0].update(period_ns=period, target_ns=period); \
	design["flow"] = {"config": "flow/base.tcl", "sdc": ["$(GRADE_SDC)"]}; \
	json.dump(design, open(sys.argv[3], "w"), indent=2)'

define grade_rules
G$(1) := build/g$(1)
G$(1)_LAYOUT := build/g$(1)/layout
G$(1)_SDC_DEPS := constraints/grade_func.sdc constraints/grade_shift.sdc constraints/grade_$(1).sdc
G$(1)_VARS := GRADE=$(1) LAYOUT=build/g$(1)/layout SYN_DIR=build/g$(1)/syn SYN_RTL='$$(ECO_RTL)' SYN_SDC=$$(GRADE_SDC) \
	SYN_SDC_DEPS='$$(G$(1)_SDC_DEPS)' FLOW_SDC=$$(GRADE_SDC) FLOW_SDC_DEPS='$$(G$(1)_SDC_DEPS)' \
	GRADE_SETTINGS=flow/base.tcl SCAN_DIR=build/g$(1)/scan SKEW_SPEF=build/g$(1)/layout/6_eco_rc.spef \
	PLACED_NETLIST=build/g$(1)/layout/2_place.v FINAL_NETLIST=build/g$(1)/layout/6_eco.v \
	EQ_DESIGN_JSON=build/eco/src/design.json EQ_PREFIX=g$(1)_ \
	DATABASE=build/g$(1)/layout/6_eco.odb SPEF=build/g$(1)/layout/6_eco_rc.spef OUT_DIR=build/g$(1)/paths

# the grade's design.json: the patched copy's, with core_clk at the grade's
# period and the grade's constraints, so that the bench applies that period
build/g$(1)/design.json: $$(ECO_SRC)/design.json constraints/grade_$(1).sdc
	mkdir -p build/g$(1)
	$$(GRADE_DESIGN) $$(ECO_SRC)/design.json constraints/grade_$(1).sdc $$@

# parasitics of the final layout from the open extractor, which sign-off
# runs; the clock skew check reads these
build/g$(1)/layout/6_eco_rc.spef: build/g$(1)/layout/6_eco.def flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$$(CURDIR)/$$< EXTRACT_SPEF=$$(CURDIR)/$$@ \
		openroad -exit -no_splash flow/extract.tcl 2>&1 | tee build/g$(1)/layout/6_eco_rc.log

g$(1)-src: build/g$(1)/design.json

g$(1)-%: g$(1)-src
	$$(MAKE) $$* $$(G$(1)_VARS)

g$(1)-own-checks: g$(1)-src
	$$(MAKE) check-floorplan clock-skew scan-shift vt-check reset-xcheck-final hold-census worst-paths \
		spare-check bad-spares eq-placed eq-final $$(G$(1)_VARS) FLOORPLAN_FINAL='--final build/g$(1)/layout/6_eco.def' SIGNOFF_REPORT=

# the abstract must equal release 1.0's in size and pins
views-$(1): views-1.0
	$$(MAKE) views VIEWS=build/views_$(1) LEF_SAME_AS='--same-as build/views_1_0/$$(DESIGN_TOP).lef' \
		VIEW_LAYOUT=build/g$(1)/layout VIEW_SIGNED=build/g$(1)/layout/6_eco VIEW_SIGNOFF=build/signoff/$$(DESIGN_TOP)_$(1) \
		VIEW_SDC_PREFIX=grade_ FLOW_SDC=$$(GRADE_SDC) VIEW_SHIFT_SDC=build/views_$(1)/$$(DESIGN_TOP)_shift.sdc \
		FLOW_SDC_DEPS='$$(G$(1)_SDC_DEPS)' GRADE=$(1) SPARE_LIST=1

.PHONY: g$(1)-src g$(1)-own-checks views-$(1)
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

# pictures of the bases for the documents, islands marked
doc/layout_%.png: build/g%/layout/6_eco.def flow/picture.py
	python3 flow/picture.py --platform $(KIT_PLATFORM) --def $< --out $@ --spares

doc/layout_lp%.png: build/lp%/layout/6_eco.def flow/picture.py
	python3 flow/picture.py --platform $(KIT_PLATFORM) --def $< --out $@ --spares

# release 1.4: the invalid-depth code as a metal-only ECO on both bases
# The metal and via layers that each base's change leaves as they were: a pin
# that leaves a net reroutes the whole net, and some of those nets reached M7
# (800 MHz) or M6 (900 MHz) in the base.
M800_KEPT_LAYERS := V7 M8 V8 M9 V9
M900_KEPT_LAYERS := V6 M7 V7 M8 V8 M9 V9

# The copy is release 1.1's patched copy with the patches of the code select
# on top. Release 1.1's patches and copy stay as they are.
CODE := build/code
CODE_SRC := $(CODE)/src
CODE_PATCHES ?= eco/code_select_rtl.patch eco/code_select_model.patch eco/code_select_bench.patch
CODE_RTL := $(addprefix $(CODE_SRC)/,$(DESIGN_RTL))

$(CODE)/stamps/src.sum: STAGE_INPUTS = $(ECO_BASE) $(ECO_PATCHES) $(CODE_PATCHES)
$(CODE)/stamps/src.sum: $(ECO_BASE) $(ECO_PATCHES) $(CODE_PATCHES)
$(CODE_SRC)/design.json $(CODE_RTL) &: $(CODE)/stamps/src.sum
	$(call patched_copy,$(CODE_SRC),$(ECO_PATCHES) $(CODE_PATCHES))

code-src: $(CODE_SRC)/design.json

define metal_rules
M$(1) := build/g$(1)/metal
M$(1)_VARS := GRADE=$(1) SYN_DIR=build/g$(1)/metal/syn SYN_RTL='$$(CODE_RTL)' SYN_SDC=$$(GRADE_SDC) \
	SYN_SDC_DEPS='$$(G$(1)_SDC_DEPS)'

build/g$(1)/metal/design.json: $$(CODE_SRC)/design.json constraints/grade_$(1).sdc
	mkdir -p build/g$(1)/metal
	$$(GRADE_DESIGN) $$(CODE_SRC)/design.json constraints/grade_$(1).sdc $$@

# the reference netlist of the changed base: the copy synthesized at the
# grade's period, for sign-off's equivalence and the own proof only
m$(1)-syn: build/g$(1)/metal/design.json
	$$(MAKE) syn $$(M$(1)_VARS)

# The edit list is committed. Written again from the released base, it must
# come out the same.
m$(1)-edits: build/g$(1)/layout/6_eco.v build/g$(1)/layout/6_eco.def flow/metal_edits.py
	mkdir -p build/g$(1)/metal
	python3 flow/metal_edits.py --netlist build/g$(1)/layout/6_eco.v --def build/g$(1)/layout/6_eco.def \
		--out build/g$(1)/metal/code_select_$(1).edits
	diff eco/code_select_$(1).edits build/g$(1)/metal/code_select_$(1).edits

# the change on the released base's database: edits, the changed nets routed
# in a scratch session with every other net held, spliced back, then GDS
M$(1)_LAYOUT := build/g$(1)/metal/layout
M$(1)_ENV := GRADE=$(1) GRADE_SETTINGS=flow/base.tcl FUNC_SDC=$$(CURDIR)/$$(GRADE_SDC) METAL_DIR=$$(CURDIR)/build/g$(1)/metal/layout
M$(1)_INPUTS := build/g$(1)/layout/6_eco.odb build/g$(1)/layout/6_eco.def eco/code_select_$(1).edits \
	flow/metal_eco.tcl flow/metal_route.tcl flow/metal_splice.py flow/metal_final.tcl flow/settings_metal.tcl \
	flow/settings.tcl flow/settings_route.tcl flow/base.tcl $$(HOOK_INPUTS)

build/g$(1)/metal/stamps/layout.sum: STAGE_INPUTS = $$(M$(1)_INPUTS)
build/g$(1)/metal/stamps/layout.sum: $$(M$(1)_INPUTS)
build/g$(1)/metal/stamps/gds.sum: STAGE_INPUTS = build/g$(1)/metal/layout/7_metal.def flow/gds.py
build/g$(1)/metal/stamps/gds.sum: build/g$(1)/metal/layout/7_metal.def flow/gds.py

build/g$(1)/metal/layout/7_metal.odb: build/g$(1)/metal/stamps/layout.sum
	mkdir -p build/g$(1)/metal/layout/reports
	set -o pipefail; $$(M$(1)_ENV) METAL_START_DB=$$(CURDIR)/build/g$(1)/layout/6_eco.odb \
		METAL_EDITS=$$(CURDIR)/eco/code_select_$(1).edits $$(PNR) flow/metal_eco.tcl 2>&1 | tee build/g$(1)/metal/layout/7_edit.log
	set -o pipefail; $$(M$(1)_ENV) $$(PNR) flow/metal_route.tcl 2>&1 | tee build/g$(1)/metal/layout/7_route.log
	set -o pipefail; python3 flow/metal_splice.py --edited build/g$(1)/metal/layout/7_edited.def \
		--routed build/g$(1)/metal/layout/7_scratch.def --nets build/g$(1)/metal/layout/changed_nets.txt \
		--out build/g$(1)/metal/layout/7_metal.def 2>&1 | tee build/g$(1)/metal/layout/7_splice.log
	set -o pipefail; $$(M$(1)_ENV) $$(PNR) flow/metal_final.tcl 2>&1 | tee build/g$(1)/metal/layout/7_final.log

build/g$(1)/metal/layout/7_metal.def build/g$(1)/metal/layout/7_metal.v build/g$(1)/metal/layout/changed_nets.txt \
	build/g$(1)/metal/layout/changed_pins.txt build/g$(1)/metal/layout/register_map.txt: build/g$(1)/metal/layout/7_metal.odb

build/g$(1)/metal/layout/7_metal_rc.spef: build/g$(1)/metal/layout/7_metal.odb flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$$(CURDIR)/build/g$(1)/metal/layout/7_metal.def EXTRACT_SPEF=$$(CURDIR)/$$@ \
		openroad -exit -no_splash flow/extract.tcl 2>&1 | tee build/g$(1)/metal/layout/7_metal_rc.log

build/g$(1)/metal/layout/$$(DESIGN_TOP).gds: build/g$(1)/metal/stamps/gds.sum
	set -o pipefail; $$(PYTHON_EXE) flow/gds.py --def build/g$(1)/metal/layout/7_metal.def --out $$@ \
		2>&1 | tee build/g$(1)/metal/layout/gds.log

m$(1)-layout: build/g$(1)/metal/layout/7_metal.odb
m$(1)-gds: build/g$(1)/metal/layout/$$(DESIGN_TOP).gds

# own checks of the changed base
M$(1)_FINAL := build/g$(1)/metal/layout/7_metal
M$(1)_CHECK_ENV := $$(M$(1)_ENV) LAYOUT_DIR=$$(CURDIR)/build/g$(1)/metal/layout

m$(1)-check-floorplan: $$(M$(1)_FINAL).odb
	python3 checks/floorplan_check.py --floorplan build/g$(1)/layout/1_floorplan.def --placed build/g$(1)/layout/2_place.def \
		--settings flow/settings.tcl flow/base.tcl --kit build/kit/platform.tcl --final $$(M$(1)_FINAL).def

m$(1)-clock-skew: $$(M$(1)_FINAL).odb build/g$(1)/metal/layout/7_metal_rc.spef
	$$(M$(1)_CHECK_ENV) CORNER=slow DATABASE=$$(M$(1)_FINAL).odb SPEF=build/g$(1)/metal/layout/7_metal_rc.spef $$(PNR) checks/clock_skew.tcl
	$$(M$(1)_CHECK_ENV) CORNER=fast DATABASE=$$(M$(1)_FINAL).odb SPEF=build/g$(1)/metal/layout/7_metal_rc.spef $$(PNR) checks/clock_skew.tcl

build/g$(1)/metal/scan/files.f build/g$(1)/metal/scan/netlist.f &: $$(M$(1)_FINAL).odb build/g$(1)/layout/2_place.v checks/scan_chains.py
	python3 checks/scan_chains.py $$(M$(1)_FINAL).v --reference build/g$(1)/layout/2_place.v --out build/g$(1)/metal/scan

m$(1)-scan-shift: build/g$(1)/metal/scan/files.f
	$$(SIM_RUN) -f build/g$(1)/metal/scan/files.f --top scan_shift_tb

m$(1)-reset-xcheck-final: build/g$(1)/metal/scan/netlist.f
	$$(SIM_RUN) --timescale 1ns/1ps -f build/g$(1)/metal/scan/netlist.f checks/reset_xcheck_tb.sv --top reset_xcheck_tb +netlist

m$(1)-vt-check: $$(M$(1)_FINAL).odb build/g$(1)/metal/layout/$$(DESIGN_TOP).gds m$(1)-syn
	python3 checks/vt_check.py build/g$(1)/metal/syn/$$(DESIGN_TOP).v $$(M$(1)_FINAL).v build/g$(1)/metal/layout/$$(DESIGN_TOP).gds

# the final netlist against the release 1.4 copy, in full, with each spare
# register under the name of the register that it holds
m$(1)-eq-final: $$(M$(1)_FINAL).odb build/g$(1)/metal/design.json m$(1)-syn
	$$(MAKE) eq-final $$(M$(1)_VARS) FINAL_NETLIST=$$(M$(1)_FINAL).v EQ_DESIGN_JSON=$$(CODE_SRC)/design.json \
		EQ_PREFIX=g$(1)_metal_ EQ_REGISTER_MAP=$$(CURDIR)/build/g$(1)/metal/layout/register_map.txt

# A metal-only change can add no hold cell, so the census must equal the base's.
m$(1)-hold-census: $$(M$(1)_FINAL).odb flow/hold_census.tcl g$(1)-src
	$$(MAKE) hold-census $$(G$(1)_VARS)
	DATABASE=$$(M$(1)_FINAL).odb CENSUS_OUT=build/g$(1)/metal/layout/reports/hold_census.txt $$(PNR) flow/hold_census.tcl
	diff <(tail -n +2 build/g$(1)/layout/reports/hold_census.txt) <(tail -n +2 build/g$(1)/metal/layout/reports/hold_census.txt)

m$(1)-worst-paths: $$(M$(1)_FINAL).odb build/g$(1)/metal/layout/7_metal_rc.spef
	$$(MAKE) worst-paths $$(G$(1)_VARS) CHANGED_PINS=$$(CURDIR)/build/g$(1)/metal/layout/changed_pins.txt SIGNOFF_REPORT= \
		OUT_DIR=build/g$(1)/metal/paths_before
	$$(MAKE) worst-paths $$(G$(1)_VARS) CHANGED_PINS=$$(CURDIR)/build/g$(1)/metal/layout/changed_pins.txt SIGNOFF_REPORT= \
		DATABASE=$$(M$(1)_FINAL).odb SPEF=build/g$(1)/metal/layout/7_metal_rc.spef OUT_DIR=build/g$(1)/metal/paths

# the spares: used ones wired as the edit list says, every other one tied
# and open, and the check seen to fail on three bad copies
m$(1)-spare-check: $$(M$(1)_FINAL).odb build/g$(1)/layout/2_place.def checks/spare_check.py checks/floorplan_check.py flow/base.tcl
	GRADE=$(1) python3 checks/spare_check.py --settings flow/base.tcl --placed build/g$(1)/layout/2_place.def \
		--def $$(M$(1)_FINAL).def --netlist $$(M$(1)_FINAL).v --edits eco/code_select_$(1).edits \
		--base-netlist build/g$(1)/layout/6_eco.v --report build/g$(1)/metal/layout/reports/spare_check.txt

m$(1)-bad-spares: $$(M$(1)_FINAL).odb checks/bad_spares.sh checks/spare_check.py
	GRADE=$(1) checks/bad_spares.sh build/g$(1)/metal/layout eco/code_select_$(1).edits

# views of the changed base: the abstract equals release 1.0's, the spare
# list marks the used spares, and the mask list names the changed layers
views-$(1)-metal: views-1.0
	$$(MAKE) views VIEWS=build/views_$(1)_metal LEF_SAME_AS='--same-as build/views_1_0/$$(DESIGN_TOP).lef' \
		VIEW_LAYOUT=build/g$(1)/metal/layout VIEW_SIGNED=build/g$(1)/metal/layout/7_metal \
		VIEW_SIGNOFF=build/signoff/$$(DESIGN_TOP)_$(1)_metal VIEW_SDC_PREFIX=grade_ FLOW_SDC=$$(GRADE_SDC) \
		VIEW_SHIFT_SDC=build/views_$(1)_metal/$$(DESIGN_TOP)_shift.sdc FLOW_SDC_DEPS='$$(G$(1)_SDC_DEPS)' GRADE=$(1) \
		SPARE_LIST=1 SPARE_EDITS=eco/code_select_$(1).edits MASK_BASE=build/g$(1)/layout/$$(DESIGN_TOP).gds \
		MASK_KEPT='$$(M$(1)_KEPT_LAYERS)'

# the masks that the change needs: its GDS against the base's by layer, with
# every base layer and every kept layer equal
m$(1)-masks: build/g$(1)/metal/layout/$$(DESIGN_TOP).gds build/g$(1)/layout/$$(DESIGN_TOP).gds flow/mask_diff.py
	mkdir -p build/g$(1)/metal/layout/reports
	$$(PYTHON_EXE) flow/mask_diff.py build/g$(1)/layout/$$(DESIGN_TOP).gds build/g$(1)/metal/layout/$$(DESIGN_TOP).gds \
		--same-base --same $$(M$(1)_KEPT_LAYERS) --threads 4 --report build/g$(1)/metal/layout/reports/masks.txt

m$(1)-own-checks: m$(1)-check-floorplan m$(1)-clock-skew m$(1)-scan-shift m$(1)-reset-xcheck-final m$(1)-vt-check \
	m$(1)-eq-final m$(1)-hold-census m$(1)-worst-paths m$(1)-spare-check m$(1)-bad-spares m$(1)-masks

.PHONY: m$(1)-syn m$(1)-edits m$(1)-layout m$(1)-gds m$(1)-check-floorplan m$(1)-clock-skew m$(1)-scan-shift
.PHONY: m$(1)-reset-xcheck-final m$(1)-vt-check m$(1)-eq-final m$(1)-hold-census m$(1)-worst-paths m$(1)-own-checks
.PHONY: m$(1)-spare-check m$(1)-bad-spares m$(1)-masks views-$(1)-metal
endef

$(foreach grade,$(GRADES),$(eval $(call metal_rules,$(grade))))

# the copy's bench at both periods, as sign-off runs it
code-bench: build/g800/metal/design.json build/g900/metal/design.json
	signoff run signoff/$(DESIGN_TOP)_800_metal.toml --only lock,design,bench --out build/signoff_code_800
	signoff run signoff/$(DESIGN_TOP)_900_metal.toml --only lock,design,bench --out build/signoff_code_900

.PHONY: code-src code-bench

# release 1.5: power recovery in a base revision of both grades
# The copy is release 1.4's with the macro clock gates on top; the patches of
# releases 1.1 and 1.4 and their copies stay as they are.
LP := build/lp
LP_SRC := $(LP)/src
LP_PATCHES := eco/macro_gate_rtl.patch eco/port_fixes_rtl.patch eco/port_fixes_bench.patch eco/stream_counters_bench.patch
LP_RTL := $(addprefix $(LP_SRC)/,$(DESIGN_RTL) rtl/hdn_macro_gate.sv)

$(LP)/stamps/src.sum: STAGE_INPUTS = $(ECO_BASE) $(ECO_PATCHES) $(CODE_PATCHES) $(LP_PATCHES)
$(LP)/stamps/src.sum: $(ECO_BASE) $(ECO_PATCHES) $(CODE_PATCHES) $(LP_PATCHES)
$(LP_SRC)/design.json $(LP_RTL) &: $(LP)/stamps/src.sum
	$(call patched_copy,$(LP_SRC),$(ECO_PATCHES) $(CODE_PATCHES) $(LP_PATCHES))

lp-src: $(LP_SRC)/design.json

# Macro clock edges against accesses, the read registers' capture cycle and
# each access against its use, over the workload, model and core reset tests,
# and each bad copy over the row pause test. The copy's bench reads the cases
# of the release 1.4 copy.
lp-gating: lp-src code-src
	SIM_RUN="$(GATING_SIM)" checks/gating_checks.sh $(LP_SRC)

# mutants that the bench passes: the MAC lane clocks against the tap
# pipeline, and a proof of the sequencer mutant that changes no output
lp-mutant-answers: lp-src code-src
	SIM_RUN="$(GATING_SIM)" checks/mutant_answers.sh $(LP_SRC)

# slew and delay of the clock gate cells into a macro clock pin
macro-gate-cells: $(KIT_STAMP) flow/macro_gate_cells.tcl
	mkdir -p $(LP)
	set -o pipefail; for corner in slow typical fast; do CORNER=$$corner OUT_DIR=$(LP) sta -no_init -exit flow/macro_gate_cells.tcl \
		| sed -n '/corner,/,$$p' || exit 1; done | tee $(LP)/macro_gate_cells.txt

# the survivors of release 1.4's mutant draws, each killed on the copy
lp-survivors: lp-src code-src
	checks/survivor_checks.sh $(LP_SRC)

.PHONY: lp-src lp-gating lp-survivors lp-mutant-answers macro-gate-cells

# Release 1.0's bench is a locked file, so its stream run with the error
# counter saturation test runs on a copy of rtl/ and tb/ with the bench patch
# that the base revisions carry. The copy is made anew at each run, so that
# it always holds rtl/ as it stands.
STREAM_1_0 := build/stream_1_0

stream-counters-1.0:
	$(call patched_copy,$(STREAM_1_0)/src,eco/stream_counters_bench.patch)
	python3 checks/bench_files.py $(STREAM_1_0)/src $(STREAM_1_0)/src >$(STREAM_1_0)/files.f
	set -o pipefail; $(GATING_SIM) -f $(STREAM_1_0)/files.f --top songlark_hdn_tb +test=stream 2>&1 \
		| tee $(STREAM_1_0)/stream.log | grep -E "^(cycle [0-9]+:|BENCH )"
	grep -q "^BENCH PASS" $(STREAM_1_0)/stream.log

.PHONY: stream-counters-1.0

# Bases of release 1.5 in folders of their own, with the release 1.0 rules
# above: make lpGRADE-STAGE runs STAGE there, such as lp800-place. Their
# settings are the bases' with flow/base_lp.tcl on top, and their tree stage
# is flow/cts_lp.tcl, which places and hangs the macro clock gates and hangs
# the spare flops on leaves.
define lp_rules
LP$(1)_VARS := GRADE=$(1) LAYOUT=build/lp$(1)/layout SYN_DIR=build/lp$(1)/syn SYN_RTL='$$(LP_RTL)' SYN_SDC=$$(GRADE_SDC) \
	SYN_SDC_DEPS='$$(G$(1)_SDC_DEPS)' FLOW_SDC=$$(GRADE_SDC) FLOW_SDC_DEPS='$$(G$(1)_SDC_DEPS)' \
	GRADE_SETTINGS=flow/base_lp.tcl GRADE_SETTINGS_DEPS=flow/base.tcl CHECK_SETTINGS=flow/base.tcl CTS_SCRIPT=flow/cts_lp.tcl CTS_SCRIPT_DEPS=flow/slew.tcl \
	SCAN_DIR=build/lp$(1)/scan SKEW_SPEF=build/lp$(1)/layout/6_eco_rc.spef SHIFT_SDC=constraints/grade_shift.sdc \
	PLACED_NETLIST=build/lp$(1)/layout/2_place.v FINAL_NETLIST=build/lp$(1)/layout/6_eco.v \
	EQ_DESIGN_JSON=build/lp/src/design.json EQ_PREFIX=lp$(1)_ \
	DATABASE=build/lp$(1)/layout/6_eco.odb SPEF=build/lp$(1)/layout/6_eco_rc.spef OUT_DIR=build/lp$(1)/paths

build/lp$(1)/design.json: $$(LP_SRC)/design.json $$(CODE_SRC)/design.json constraints/grade_$(1).sdc
	mkdir -p build/lp$(1)
	$$(GRADE_DESIGN) $$(LP_SRC)/design.json constraints/grade_$(1).sdc $$@
	sed -i 's|"flow/base.tcl"|"flow/base_lp.tcl"|' $$@

build/lp$(1)/layout/6_eco_rc.spef: build/lp$(1)/layout/6_eco.def flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$$(CURDIR)/$$< EXTRACT_SPEF=$$(CURDIR)/$$@ \
		openroad -exit -no_splash flow/extract.tcl 2>&1 | tee build/lp$(1)/layout/6_eco_rc.log

lp$(1)-src: build/lp$(1)/design.json

lp$(1)-%: lp$(1)-src
	$$(MAKE) $$* $$(LP$(1)_VARS)

# The clock skew check takes the base revision's own targets: skew among
# the registers and their mean insertion at SS, and each spare flop against
# the registers' mean at both corners.
LP_SKEW_LIMITS := SKEW_LIMIT=40 INSERTION_LIMIT=420 SPARE_LIMIT=60

lp$(1)-own-checks: lp$(1)-src
	$$(MAKE) -k check-floorplan clock-skew scan-shift vt-check reset-xcheck-final hold-census worst-paths \
		spare-check bad-spares eq-placed eq-final scan-enable-timing $$(LP$(1)_VARS) $$(LP_SKEW_LIMITS) \
		FLOORPLAN_FINAL='--final build/lp$(1)/layout/6_eco.def' SIGNOFF_REPORT=

# the abstract must equal release 1.0's in size and pins
views-$(1)-lp: views-1.0
	$$(MAKE) views VIEWS=build/views_$(1)_lp LEF_SAME_AS='--same-as build/views_1_0/$$(DESIGN_TOP).lef' \
		VIEW_LAYOUT=build/lp$(1)/layout VIEW_SIGNED=build/lp$(1)/layout/6_eco VIEW_SIGNOFF=build/signoff/$$(DESIGN_TOP)_$(1)_lp \
		VIEW_SDC_PREFIX=grade_ FLOW_SDC=$$(GRADE_SDC) VIEW_SHIFT_SDC=build/views_$(1)_lp/$$(DESIGN_TOP)_shift.sdc \
		FLOW_SDC_DEPS='$$(G$(1)_SDC_DEPS)' GRADE=$(1) SPARE_LIST=1

# power by group, unit and macro from the base revision's sign-off report
runs/power_1_5_$(1).txt: build/signoff/$$(DESIGN_TOP)_$(1)_lp/report.json flow/power_breakdown.py
	python3 flow/power_breakdown.py build/signoff/$$(DESIGN_TOP)_$(1)_lp $$@

.PHONY: lp$(1)-src lp$(1)-own-checks views-$(1)-lp
endef

$(foreach grade,$(GRADES),$(eval $(call lp_rules,$(grade))))
