# release 1.2: the 1.20 GHz speed grade, timing ECO rounds on the release 1.1 base
FAST_DIR = $(SEARCH_DIR)/fast
FAST_SDC = flow/constraints/emt_fast_func.sdc
FAST_SIGNOFF_OUT ?= build/signoff-fast
FAST_OWN_ARGS = CHECKS_DIR=build/checks-fast DESIGN_JSON=$(SEARCH_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(FAST_DIR)/final.odb XRESET_NETLIST=$(FAST_DIR)/final.v \
  FINAL_DB=$(FAST_DIR)/final.odb FINAL_SPEF=$(FAST_DIR)/final.spef IDLE_SDC=$(FAST_SDC)

.PHONY: fast-estimate fast-rounds fast-finish fast-wires fast-views signoff-fast signoff-fast-only

# setup misses at 833 ps on both release 1.1 revisions, before any round
fast-estimate: search-eco-wires
	$(call run_stage,fast_estimate_base,env ODB_FILE=$(SEARCH_DIR)/final.odb SPEF_FILE=$(SEARCH_DIR)/final.spef SDC_FILE=$(FAST_SDC) $(RUN_OPENROAD) scripts/eco_estimate.tcl,$(SEARCH_DIR)/final.odb $(SEARCH_DIR)/final.spef $(FAST_SDC) scripts/eco_estimate.tcl,$(BUILD_DIR)/logs/fast_estimate_base.log)
	$(call run_stage,fast_estimate_eco,env ODB_FILE=$(SEARCH_ECO_DIR)/final.odb SPEF_FILE=$(SEARCH_ECO_DIR)/final.spef SDC_FILE=$(FAST_SDC) $(RUN_OPENROAD) scripts/eco_estimate.tcl,$(SEARCH_ECO_DIR)/final.odb $(SEARCH_ECO_DIR)/final.spef $(FAST_SDC) scripts/eco_estimate.tcl,$(BUILD_DIR)/logs/fast_estimate_eco.log)

# round 1, the Vt swap at 833 ps
fast-rounds: search-wires
	$(call run_stage,fast_round1,env ROUND=round1 ROUND_INPUT=$(SEARCH_DIR)/final.odb ROUND_DIR=$(FAST_DIR) ROUND_SDC=$(FAST_SDC) $(RUN_OPENROAD) eco/vt_swap.tcl,$(SEARCH_DIR)/final.odb $(SEARCH_DIR)/final.spef $(FAST_SDC) $(SETUP) eco/vt_swap.tcl,$(FAST_DIR)/round1.odb)

fast-finish: fast-rounds
	$(call run_stage,fast_finish,env FINISH_INPUT=$(FAST_DIR)/round1.odb FINISH_DIR=$(FAST_DIR) FINISH_REPORTS=$(FAST_DIR) FINISH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/finish.tcl,$(FAST_DIR)/round1.odb $(SETUP) flow/finish.tcl,$(FAST_DIR)/final.gds)

# wires against the frozen base: only the nets of the release 1.1 patch differ
fast-wires: fast-finish
	$(call run_stage,fast_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --allow $(SEARCH_DIR)/changed_nets.txt $(BUILD_DIR)/final.odb $(FAST_DIR)/final.odb | tee $(FAST_DIR)/wires.txt',$(BUILD_DIR)/final.odb $(FAST_DIR)/final.odb $(SEARCH_DIR)/changed_nets.txt scripts/compare_wires.py,$(FAST_DIR)/wires.txt)

fast-views: fast-finish
	$(call write_views,fast_views,$(FAST_DIR),$(FAST_SDC),SLVT)

signoff-fast: fast-wires
	@$(MAKE) --no-print-directory signoff-fast-only

signoff-fast-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_fast_search.toml SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(FAST_OWN_ARGS)" \
	  GATING_ENV="BUILD_DIR=$(FAST_DIR) FUNC_SDC=$(FAST_SDC) GATING_EXTRA_VT=SLVT"
