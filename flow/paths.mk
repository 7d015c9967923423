# worst paths of the final layout, setup at SS and hold at FF
.PHONY: worst-paths

worst-paths: DATABASE ?= build/layout/6_eco.odb
worst-paths: SPEF ?= $(basename $(DATABASE)).spef
worst-paths: OUT_DIR ?= build/paths
worst-paths: SIGNOFF_REPORT ?= build/signoff/$(DESIGN_TOP)/report.json
# the parasitics that a configuration names are made first, since its own
# checks may run side by side with the check that would make them
worst-paths: $(SPEF)
	mkdir -p $(OUT_DIR)
	set -o pipefail; DATABASE=$(DATABASE) SPEF=$(SPEF) OUT_DIR=$(OUT_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
		$(PNR) flow/worst_paths.tcl 2>&1 | tee $(OUT_DIR)/worst_paths.log
