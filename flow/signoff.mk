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

# All nine revisions, in two lanes of sign-off runs beside one chain of
# builds, so that no more than two sign-off runs share the machine. The
# builds run in this order, each stage once: the speed grade, the 1.1 base,
# the 1.1 speed grade, the 1.20 GHz speed grade, both speed grades with the
# reply mend, the 1.3 base and the 1.3 metal revision.
# Each build leaves a mark in $(SIGNOFF_OUT)-own/ready (ok or failed), and a
# lane starts the sign-off of a revision when its mark is there, so that no
# sign-off run builds a stage itself while the chain builds another. Lane 1
# signs off the base, the 1.1 base, the 1.20 GHz speed grade, the mended
# 1.20 GHz speed grade and the 1.3 base; lane 2 the speed grade, the 1.1
# speed grade, the mended 1.14 GHz speed grade and the 1.3 metal revision.
signoff: finish
	@mkdir -p $(SIGNOFF_OUT)-own $(ECO_SIGNOFF_OUT)-own $(SEARCH_SIGNOFF_OUT)-own $(SEARCH_ECO_SIGNOFF_OUT)-own \
	  $(FAST_SIGNOFF_OUT)-own $(REPLY_ECO_SIGNOFF_OUT)-own $(REPLY_FAST_SIGNOFF_OUT)-own \
	  $(SPARE_SIGNOFF_OUT)-own $(METAL_SIGNOFF_OUT)-own; \
	ready=$(SIGNOFF_OUT)-own/ready; rm -rf $$ready; mkdir -p $$ready; \
	status=0; \
	build() { mark=$$1; shift; \
	  if $(MAKE) --no-print-directory "$$@"; then echo ok > $$ready/.$$mark; else echo failed > $$ready/.$$mark; status=1; fi; \
	  mv $$ready/.$$mark $$ready/$$mark; }; \
	lane() { lane_status=0; \
	  for step in "$$@"; do \
	    mark=$${step%%:*}; rest=$${step#*:}; target=$${rest%%:*}; out=$${rest#*:}; \
	    if [ "$$mark" != none ]; then \
	      while [ ! -e $$ready/$$mark ]; do sleep 20; done; \
	      if [ "$$(cat $$ready/$$mark)" != ok ]; then \
	        echo "not signed off: the build marked $$mark failed" > $$out-own/make.log; lane_status=1; continue; \
	      fi; \
	    fi; \
	    $(MAKE) --no-print-directory $$target > $$out-own/make.log 2>&1 || lane_status=1; \
	  done; \
	  return $$lane_status; }; \
	lane none:signoff-only:$(SIGNOFF_OUT) search:signoff-search-only:$(SEARCH_SIGNOFF_OUT) \
	  fast:signoff-fast-only:$(FAST_SIGNOFF_OUT) reply-fast:signoff-reply-fast-only:$(REPLY_FAST_SIGNOFF_OUT) \
	  spare:signoff-spare-only:$(SPARE_SIGNOFF_OUT) & lane1=$$!; \
	lane eco:signoff-eco-only:$(ECO_SIGNOFF_OUT) search-eco:signoff-eco-search-only:$(SEARCH_ECO_SIGNOFF_OUT) \
	  reply-eco:signoff-reply-eco-only:$(REPLY_ECO_SIGNOFF_OUT) metal:signoff-metal-only:$(METAL_SIGNOFF_OUT) & lane2=$$!; \
	build eco eco-finish; \
	build search search-finish; \
	build search-eco search-eco-wires; \
	build fast fast-estimate fast-wires; \
	build reply-eco reply-eco-wires; \
	build reply-fast reply-fast-wires; \
	build spare spare-wires spare-report spare-trial; \
	build metal metal-wires metal-report; \
	wait $$lane1 || status=1; \
	wait $$lane2 || status=1; \
	for revision in base:$(SIGNOFF_OUT) speed-grade:$(ECO_SIGNOFF_OUT) release-1.1-base:$(SEARCH_SIGNOFF_OUT) \
	  release-1.1-speed-grade:$(SEARCH_ECO_SIGNOFF_OUT) 1.20-GHz-speed-grade:$(FAST_SIGNOFF_OUT) \
	  mended-1.14-GHz-speed-grade:$(REPLY_ECO_SIGNOFF_OUT) mended-1.20-GHz-speed-grade:$(REPLY_FAST_SIGNOFF_OUT) \
	  1.3-base:$(SPARE_SIGNOFF_OUT) 1.3-metal-revision:$(METAL_SIGNOFF_OUT); do \
	  echo "$${revision%%:*} revision:"; cat $${revision#*:}-own/make.log; \
	done; \
	exit $$status

# Every check runs even after a failure. Each own check that fails must have
# its line in signoff/pending, under a key without a colon. The own checks and
# the gating report read only the build folder and write only to their own
# folders, so they run while the sign-off command runs.
signoff-only:
	@mkdir -p $(SIGNOFF_OUT)-own; \
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D build_dir=$(BUILD_DIR) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT)-own/signoff.log 2>&1 & signoff_pid=$$!; \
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
	wait $$signoff_pid; \
	signoff_status=$$?; \
	tail -n 60 $(SIGNOFF_OUT)-own/signoff.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)-own/signoff.log || status=1; \
	[ $$signoff_status -eq 0 ] || status=1; \
	echo "sign-off command exit status $$signoff_status, own checks in $(SIGNOFF_OUT)-own/summary.txt"; \
	exit $$status
