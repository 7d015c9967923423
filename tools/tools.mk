SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_splash -threads 4
SIM ?= poppy
EQUIV ?= eqcheck

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_STAMP := build/kit/inputs.sha256
# synthesis of release 1.0 by default; each base names its own
SYN_DIR ?= build/syn
SYN_RTL ?= $(DESIGN_RTL)
SYN_SDC ?= constraints/func.sdc
SYN_SDC_DEPS ?= $(SYN_SDC)
SYN_NETLIST := $(SYN_DIR)/$(DESIGN_TOP).v
PLACED_NETLIST ?= build/layout/2_place.v
FINAL_NETLIST ?= build/layout/6_eco.v

.PHONY: eco-syn kit syn eq-syn eq-placed eq-final tools-force

tools-force:

# kit
# The script runs every time but rewrites its stamp only when an input changed.
$(KIT_STAMP): tools-force
	flow/setup_kit.sh

kit: $(KIT_STAMP)

# synthesis
$(SYN_NETLIST): $(SYN_RTL) $(SYN_SDC_DEPS) tools/synth.tcl $(KIT_STAMP)
	mkdir -p $(SYN_DIR)
	sha256sum $(SYN_RTL) >$(SYN_DIR)/rtl.sha256.new
	set -o pipefail; SYNTH_SDC=$(SYN_SDC) $(SYNTH) tools/synth.tcl $(DESIGN_TOP) $(SYN_DIR) $(SYN_RTL) 2>&1 | tee $(SYN_DIR)/synth.log
	mv $(SYN_DIR)/rtl.sha256.new $(SYN_DIR)/rtl.sha256

syn: $(SYN_NETLIST)

# synthesis of the patched copy for release 1.1, with the same script
ECO_SYN_NETLIST := build/eco/syn/$(DESIGN_TOP).v

$(ECO_SYN_NETLIST): $(ECO_RTL) constraints/func.sdc tools/synth.tcl $(KIT_STAMP)
	mkdir -p build/eco/syn
	sha256sum $(ECO_RTL) >build/eco/syn/rtl.sha256.new
	set -o pipefail; $(SYNTH) tools/synth.tcl $(DESIGN_TOP) build/eco/syn $(ECO_RTL) 2>&1 | tee build/eco/syn/synth.log
	mv build/eco/syn/rtl.sha256.new build/eco/syn/rtl.sha256

eco-syn: $(ECO_SYN_NETLIST)

# equivalence
# release 1.0 by default; a base proves its netlists against the patched copy
EQ_DESIGN_JSON ?= design.json
EQ_PREFIX ?=
EQ_ENV = DESIGN_JSON=$(EQ_DESIGN_JSON) SYN_DIR=$(SYN_DIR)

eq-syn: $(SYN_NETLIST)
	$(EQ_ENV) tools/eq_run.sh $(EQ_PREFIX)syn $(SYN_NETLIST)

eq-placed: $(PLACED_NETLIST) $(SYN_NETLIST)
	$(EQ_ENV) tools/eq_run.sh $(EQ_PREFIX)placed $(PLACED_NETLIST) scan

# the final netlist after the ECO round, proved against the RTL in full
eq-final: $(FINAL_NETLIST) $(SYN_NETLIST)
	$(EQ_ENV) tools/eq_run.sh $(EQ_PREFIX)final $(FINAL_NETLIST) scan

# release 1.1: the ECO netlist against the patched RTL, in full
ECO_FINAL_NETLIST ?= build/eco/layout/7_eco.v

eco-eq-final: $(ECO_FINAL_NETLIST) $(ECO_SYN_NETLIST)
	DESIGN_JSON=build/eco/src/design.json SYN_DIR=build/eco/syn tools/eq_run.sh eco_final $(ECO_FINAL_NETLIST) scan

# simulation
SIM_RUN ?= $(SIM) sim --threads 4
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the gating checks of release 1.5 run the workload with the kit's latch model
GATING_SIM = $(SIM_RUN) --timescale 1ns/1ps -v $(KIT_SEQ_MODEL) -nospecify

.PHONY: reset-xcheck reset-xcheck-final eco-reset-xcheck eco-reset-xcheck-final eco-eq-final

# four-state reset simulation: no control output unknown after both resets
reset-xcheck:
	$(SIM_RUN) --timescale 1ns/1ps $(DESIGN_RTL) sim/fakeram7_256x256.sv sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
		-v $(KIT_SEQ_MODEL) -nospecify checks/reset_xcheck_tb.sv --top reset_xcheck_tb

# the same check on the final netlist, with the cell models that the scan
# check builds from Liberty
reset-xcheck-final: $(SCAN_DIR)/netlist.f
	$(SIM_RUN) --timescale 1ns/1ps -f $(SCAN_DIR)/netlist.f checks/reset_xcheck_tb.sv --top reset_xcheck_tb +netlist

# both on release 1.1: the patched RTL and the ECO netlist
eco-reset-xcheck: $(ECO_RTL)
	$(SIM_RUN) --timescale 1ns/1ps $(ECO_RTL) sim/fakeram7_256x256.sv sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
		-v $(KIT_SEQ_MODEL) -nospecify checks/reset_xcheck_tb.sv --top reset_xcheck_tb

eco-reset-xcheck-final: build/eco/scan/netlist.f
	$(SIM_RUN) --timescale 1ns/1ps -f build/eco/scan/netlist.f checks/reset_xcheck_tb.sv --top reset_xcheck_tb +netlist
include tools/mutants.mk
