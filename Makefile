SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
BUILD_DIR ?= build/emt
DESIGN_JSON ?= design.json
FUNC_SDC ?= flow/constraints/emt_func.sdc
SHIFT_SDC ?= flow/constraints/emt_shift.sdc
OPENROAD ?= openroad
YOSYS ?= yosys

export THREADS BUILD_DIR DESIGN_JSON FUNC_SDC SHIFT_SDC
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL_FILES := $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(DESIGN_JSON)]]] files]]' | tclsh)
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null)
SETUP := flow/setup.tcl
SDC_FILES := $(FUNC_SDC) /opt/signoff/sdc.tcl
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit

.PHONY: all synth floorplan grid scan gplace place ci check-floorplan clean

all: place

# Each stage keeps a checksum of its inputs' contents beside its result and is
# skipped while that checksum holds, because the checkout is laid out afresh
# each time while build/ survives, so file dates say nothing.
# $(1) stage, $(2) command, $(3) inputs, $(4) result
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@sum=$$( { sha256sum $(3); echo "$(TOOLS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(BUILD_DIR)/$(1).sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, kept $(4)"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).sum; \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD_DIR)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): $$seconds s"; \
	  echo "$(1) $$seconds s $$(date -u +%FT%TZ)" >> $(BUILD_DIR)/reports/run_times.txt; \
	  echo $$sum > $(BUILD_DIR)/$(1).sum; \
	fi
endef

synth:
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl,$(DESIGN_JSON) $(RTL_FILES) $(SETUP) flow/synth.tcl,$(BUILD_DIR)/synth.v)

floorplan: synth
	$(call run_stage,floorplan,$(RUN_OPENROAD) flow/floorplan.tcl,$(BUILD_DIR)/synth.v $(SETUP) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb)

grid: floorplan
	$(call run_stage,grid,$(RUN_OPENROAD) flow/grid.tcl,$(BUILD_DIR)/floorplan.odb $(SETUP) flow/grid.tcl,$(BUILD_DIR)/grid.odb)

scan: grid
	$(call run_stage,scan,$(RUN_OPENROAD) flow/scan.tcl,$(BUILD_DIR)/grid.odb $(BUILD_DIR)/reports/synchronizers.txt $(SETUP) flow/scan.tcl,$(BUILD_DIR)/scan.odb)

gplace: scan
	$(call run_stage,gplace,$(RUN_OPENROAD) flow/global_place.tcl,$(BUILD_DIR)/scan.odb $(SDC_FILES) $(SETUP) flow/global_place.tcl flow/scan_chains.tcl,$(BUILD_DIR)/gplace.odb)

place: gplace
	$(call run_stage,place,$(RUN_OPENROAD) flow/detail_place.tcl,$(BUILD_DIR)/gplace.odb $(SDC_FILES) $(SETUP) flow/detail_place.tcl,$(BUILD_DIR)/place.odb)

# constraints, macros and supplies on the globally placed database
ci: gplace
	@mkdir -p $(BUILD_DIR)/logs
	$(RUN_OPENROAD) flow/ci.tcl 2>&1 | tee $(BUILD_DIR)/logs/ci.log

CHECK_DB ?= $(BUILD_DIR)/place.odb
# the stage that makes CHECK_DB; empty where CHECK_DB is a finished database
# of release 1.1, whose design description must not rebuild the base's stages
CHECK_STAGE ?= place

check-floorplan: $(CHECK_STAGE)
	$(OPENROAD) -no_init -no_splash -db $(CHECK_DB) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

# later stages and project checks
-include $(wildcard flow/*.mk)
