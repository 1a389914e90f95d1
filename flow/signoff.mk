# the whole sign-off: the flow to GDS, the sign-off command in both modes at
# every corner, and the project's own checks of what the command does not measure
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG ?= signoff/emt.toml
SIGNOFF_OUT ?= build/signoff
# --record writes the run's figures to runs/signoff.csv in place of comparing them
SIGNOFF_FLAGS ?=
# each own check with the signoff/pending key that lists it while it misses
OWN_CHECKS ?= check-floorplan:floorplan check-xreset:xreset check-shift:shift check-slvt:slvt_share check-idle:idle_power
OWN_CHECK_ARGS ?= CHECK_DB=$(BUILD_DIR)/place.odb XRESET_NETLIST=$(BUILD_DIR)/final.v
# the gating report reads the base's database, or the one that GATING_ENV names; empty to leave it out
GATING_REPORT ?= yes
GATING_ENV ?=

.PHONY: signoff signoff-only

# All seven revisions. The base's sign-off runs while the speed grade's round
# and the later ECOs are made from it, and each later sign-off starts when an
# earlier one has ended, so that no more than two sign-off runs share the
# machine.
signoff: finish
	@mkdir -p $(SIGNOFF_OUT)-own $(ECO_SIGNOFF_OUT)-own $(SEARCH_SIGNOFF_OUT)-own $(SEARCH_ECO_SIGNOFF_OUT)-own \
	  $(FAST_SIGNOFF_OUT)-own $(SPARE_SIGNOFF_OUT)-own $(METAL_SIGNOFF_OUT)-own; \
	status=0; \
	$(MAKE) --no-print-directory signoff-only > $(SIGNOFF_OUT)-own/make.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco > $(ECO_SIGNOFF_OUT)-own/make.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory search-eco-wires || status=1; \
	$(MAKE) --no-print-directory fast-estimate fast-wires || status=1; \
	$(MAKE) --no-print-directory spare-wires spare-report spare-trial metal-wires || status=1; \
	wait $$base || status=1; \
	$(MAKE) --no-print-directory signoff-search > $(SEARCH_SIGNOFF_OUT)-own/make.log 2>&1 & search=$$!; \
	wait $$eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco-search > $(SEARCH_ECO_SIGNOFF_OUT)-own/make.log 2>&1 & search_eco=$$!; \
	wait $$search || status=1; \
	$(MAKE) --no-print-directory signoff-fast > $(FAST_SIGNOFF_OUT)-own/make.log 2>&1 & fast=$$!; \
	wait $$search_eco || status=1; \
	$(MAKE) --no-print-directory signoff-spare > $(SPARE_SIGNOFF_OUT)-own/make.log 2>&1 & spare=$$!; \
	wait $$fast || status=1; \
	$(MAKE) --no-print-directory signoff-metal > $(METAL_SIGNOFF_OUT)-own/make.log 2>&1 & metal=$$!; \
	wait $$spare || status=1; \
	wait $$metal || status=1; \
	for revision in base:$(SIGNOFF_OUT) speed-grade:$(ECO_SIGNOFF_OUT) release-1.1-base:$(SEARCH_SIGNOFF_OUT) \
	  release-1.1-speed-grade:$(SEARCH_ECO_SIGNOFF_OUT) 1.20-GHz-speed-grade:$(FAST_SIGNOFF_OUT) \
	  1.3-base:$(SPARE_SIGNOFF_OUT) 1.3-metal-revision:$(METAL_SIGNOFF_OUT); do \
	  echo "$${revision%%:*} revision:"; cat $${revision#*:}-own/make.log; \
	done; \
	exit $$status

# Every check runs even after a failure. Each own check that fails must have
# its line in signoff/pending, under a key without a colon.
signoff-only:
	@mkdir -p $(SIGNOFF_OUT)-own; \
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D build_dir=$(BUILD_DIR) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT)-own/signoff.log 2>&1; \
	signoff_status=$$?; \
	tail -n 60 $(SIGNOFF_OUT)-own/signoff.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)-own/signoff.log || status=1; \
	[ $$signoff_status -eq 0 ] || status=1; \
	: > $(SIGNOFF_OUT)-own/summary.txt; \
	for pair in $(OWN_CHECKS); do \
	  check=$${pair%%:*}; key=$${pair#*:}; \
	  if $(MAKE) --no-print-directory $$check $(OWN_CHECK_ARGS) > $(SIGNOFF_OUT)-own/$$check.log 2>&1; then \
	    echo "pass $$check" | tee -a $(SIGNOFF_OUT)-own/summary.txt; \
	  else \
	    status=1; \
	    if grep -q "^$$key " signoff/pending; then listed="listed in signoff/pending as $$key"; \
	    else listed="NOT LISTED in signoff/pending (key $$key)"; fi; \
	    echo "FAIL $$check, $$listed" | tee -a $(SIGNOFF_OUT)-own/summary.txt; \
	    tail -n 5 $(SIGNOFF_OUT)-own/$$check.log; \
	  fi; \
	done; \
	if [ -n "$(GATING_REPORT)" ]; then \
	  env $(GATING_ENV) CORNER=SS openroad -no_init -no_splash -exit scripts/gating_report.tcl > $(SIGNOFF_OUT)-own/gating_SS.log 2>&1 \
	    && grep -A8 '^gating check' $(SIGNOFF_OUT)-own/gating_SS.log | tee $(SIGNOFF_OUT)-own/gating_SS.txt \
	    || { echo "gating report failed, see $(SIGNOFF_OUT)-own/gating_SS.log"; status=1; }; \
	fi; \
	echo "sign-off command exit status $$signoff_status, own checks in $(SIGNOFF_OUT)-own/summary.txt"; \
	exit $$status
