# continuous integration
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_CONFIG ?= signoff/emt.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT ?= build/ci
CI_SEARCH_CONFIG ?= signoff/emt_search.toml
CI_SEARCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_METAL_CONFIG ?= signoff/emt_metal_search.toml
CI_REPLY_CONFIG ?= signoff/emt_reply_eco_search.toml
CI_DB ?= $(or $(BUILD_DIR),build/emt)/place.odb
CI_FLOW_STEPS := ci-cases ci-flow ci-early ci-floorplan

.PHONY: ci-test ci-function $(CI_FLOW_STEPS)

# the project's own script tests, each a run.sh under tests/cases
ci-cases:
	@status=0; \
	for test in tests/cases/*/run.sh; do \
	  echo "-- $$test"; bash $$test || status=1; \
	done; \
	exit $$status

# The sign-off of sources and bench runs beside the flow, and its log is printed when it ends.
# Every step runs even after a failure, and the count is kept for .ci/run.
ci-test:
	@mkdir -p $(CI_OUT); \
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step failed"; \
	  fi; \
	done; \
	wait $$function_job; function_status=$$?; \
	echo "== ci-function"; \
	cat $(CI_OUT)/function.log; \
	if [ $$function_status -eq 0 ]; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	  echo "== ci-function failed"; \
	fi; \
	echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary.txt; \
	test $$failed -eq 0

# sources, bench, coverage and mutants of the release 1.0 and 1.1 sources, the 1.3 metal revision's and the mended speed grades'
ci-function:
	@status=0; \
	$(SIGNOFF) run $(CI_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(CI_OUT)/function || status=1; \
	$(MAKE) --no-print-directory search-sources || status=1; \
	$(SIGNOFF) run $(CI_SEARCH_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SEARCH_CHECKS) --out $(CI_OUT)/function-search || status=1; \
	$(MAKE) --no-print-directory metal-sources || status=1; \
	$(SIGNOFF) run $(CI_METAL_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SEARCH_CHECKS) --out $(CI_OUT)/function-metal || status=1; \
	$(MAKE) --no-print-directory reply-sources || status=1; \
	$(SIGNOFF) run $(CI_REPLY_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SEARCH_CHECKS) --out $(CI_OUT)/function-reply || status=1; \
	exit $$status

# flow to global placement
ci-flow:
	$(MAKE) --no-print-directory ci

# constraints and taps on the placed database
ci-early:
	$(MAKE) --no-print-directory place
	$(SIGNOFF) run $(CI_CONFIG) -j $(SIGNOFF_JOBS) --early $(CI_DB) --out $(CI_OUT)/early

# floorplan and scan targets
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
