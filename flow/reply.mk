# the reply mend as a functional ECO on both speed grades with SEARCH
REPLY_DIR = $(SEARCH_DIR)/reply
REPLY_SOURCES = $(REPLY_DIR)/src
REPLY_RTL = $(addprefix $(REPLY_SOURCES)/,$(RTL_FILES))
REPLY_ECO_DIR = $(SEARCH_ECO_DIR)/reply
REPLY_FAST_DIR = $(FAST_DIR)/reply
REPLY_ECO_SIGNOFF_OUT ?= build/signoff-reply-eco
REPLY_FAST_SIGNOFF_OUT ?= build/signoff-reply-fast
REPLY_PATCH_ARGS = --synth $(REPLY_DIR)/synth.v --lef $(PATCH_LEFS) --liberty $(PATCH_LIBS) --skip-ports 'scan_out*' --prefix reply
REPLY_ECO_OWN_ARGS = CHECKS_DIR=build/checks-reply-eco DESIGN_JSON=$(REPLY_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(REPLY_ECO_DIR)/final.odb XRESET_NETLIST=$(REPLY_ECO_DIR)/final.v \
  FINAL_DB=$(REPLY_ECO_DIR)/final.odb FINAL_SPEF=$(REPLY_ECO_DIR)/final.spef IDLE_SDC=$(ECO_SDC)
REPLY_FAST_OWN_ARGS = CHECKS_DIR=build/checks-reply-fast DESIGN_JSON=$(REPLY_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(REPLY_FAST_DIR)/final.odb XRESET_NETLIST=$(REPLY_FAST_DIR)/final.v \
  FINAL_DB=$(REPLY_FAST_DIR)/final.odb FINAL_SPEF=$(REPLY_FAST_DIR)/final.spef IDLE_SDC=$(FAST_SDC)

.PHONY: reply-sources reply-synth reply-eco-patch reply-eco-place reply-eco-route reply-eco-finish reply-eco-wires \
  reply-fast-patch reply-fast-place reply-fast-route reply-fast-finish reply-fast-wires \
  reply-views signoff-reply-eco signoff-reply-fast signoff-reply-eco-only signoff-reply-fast-only

# the release 1.1 sources with the mend on top, and their synthesis
reply-sources:
	$(call run_stage,reply_sources,scripts/patch_sources.sh $(REPLY_SOURCES) $(REPLY_DIR)/design.json eco/search.patch eco/reply.patch,$(DESIGN_JSON) $(RTL_FILES) model/emt_model.sv tb/emt_tb.sv eco/search.patch eco/search_tests.txt eco/reply.patch eco/reply_tests.txt scripts/patch_sources.sh scripts/search_design.py,$(REPLY_DIR)/design.json)

reply-synth: reply-sources
	$(call run_stage,reply_synth,env DESIGN_JSON=$(REPLY_DIR)/design.json BUILD_DIR=$(REPLY_DIR) $(YOSYS) -c flow/synth.tcl,$(REPLY_DIR)/design.json $(REPLY_RTL) $(SETUP) flow/synth.tcl,$(REPLY_DIR)/synth.v)

# 1.14 GHz speed grade
# The patch is made against the grade's own netlist, which holds the SEARCH
# cells and SLVT swaps already, so the mend alone differs. The repair times
# the patch at the grade's period with its SLVT cells.
reply-eco-patch: reply-synth search-eco-finish
	@mkdir -p $(REPLY_ECO_DIR)/reports
	$(call run_stage,reply_eco_patch,python3 scripts/search_patch.py --frozen $(SEARCH_ECO_DIR)/final.v $(REPLY_PATCH_ARGS) --work $(REPLY_ECO_DIR)/patch --tcl $(REPLY_ECO_DIR)/patch.tcl --report $(REPLY_ECO_DIR)/reports/patch.txt,$(SEARCH_ECO_DIR)/final.v $(REPLY_DIR)/synth.v scripts/search_patch.py flow/reply.mk,$(REPLY_ECO_DIR)/patch.tcl)

reply-eco-place: reply-eco-patch
	$(call run_stage,reply_eco_place,env SEARCH_INPUT=$(SEARCH_ECO_DIR)/final.odb SEARCH_PATCH=$(REPLY_ECO_DIR)/patch.tcl SEARCH_DIR=$(REPLY_ECO_DIR) SEARCH_SDC=$(ECO_SDC) SEARCH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/search_eco.tcl,$(SEARCH_ECO_DIR)/final.odb $(REPLY_ECO_DIR)/patch.tcl $(ECO_SDC) $(SETUP) flow/wire_shapes.tcl flow/search_eco.tcl,$(REPLY_ECO_DIR)/patched.odb)

reply-eco-route: reply-eco-place
	$(call run_stage,reply_eco_route,env ROUTE_NAME=reply_eco_route ROUTE_EXTRA_VT=SLVT ROUTE_INPUT=$(REPLY_ECO_DIR)/patched.odb ROUTE_NETS=$(REPLY_ECO_DIR)/route_nets.txt ROUTE_OUTPUT=$(REPLY_ECO_DIR)/routed.odb $(RUN_OPENROAD) flow/search_route.tcl,$(REPLY_ECO_DIR)/patched.odb $(REPLY_ECO_DIR)/route_nets.txt $(SETUP) flow/wire_shapes.tcl flow/search_route.tcl scripts/compare_wires.py,$(REPLY_ECO_DIR)/routed.odb)

reply-eco-finish: reply-eco-route
	$(call run_stage,reply_eco_finish,env FINISH_INPUT=$(REPLY_ECO_DIR)/routed.odb FINISH_DIR=$(REPLY_ECO_DIR) FINISH_REPORTS=$(REPLY_ECO_DIR)/reports FINISH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/finish.tcl,$(REPLY_ECO_DIR)/routed.odb $(SETUP) flow/finish.tcl,$(REPLY_ECO_DIR)/final.gds)

# against the grade, only the nets whose pins the mend changed differ
reply-eco-wires: reply-eco-finish
	$(call run_stage,reply_eco_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --allow $(REPLY_ECO_DIR)/changed_nets.txt $(SEARCH_ECO_DIR)/final.odb $(REPLY_ECO_DIR)/final.odb | tee $(REPLY_ECO_DIR)/reports/wires.txt',$(SEARCH_ECO_DIR)/final.odb $(REPLY_ECO_DIR)/final.odb $(REPLY_ECO_DIR)/changed_nets.txt scripts/compare_wires.py,$(REPLY_ECO_DIR)/reports/wires.txt)

# 1.20 GHz speed grade
reply-fast-patch: reply-synth fast-finish
	@mkdir -p $(REPLY_FAST_DIR)/reports
	$(call run_stage,reply_fast_patch,python3 scripts/search_patch.py --frozen $(FAST_DIR)/final.v $(REPLY_PATCH_ARGS) --work $(REPLY_FAST_DIR)/patch --tcl $(REPLY_FAST_DIR)/patch.tcl --report $(REPLY_FAST_DIR)/reports/patch.txt,$(FAST_DIR)/final.v $(REPLY_DIR)/synth.v scripts/search_patch.py flow/reply.mk,$(REPLY_FAST_DIR)/patch.tcl)

reply-fast-place: reply-fast-patch
	$(call run_stage,reply_fast_place,env SEARCH_INPUT=$(FAST_DIR)/final.odb SEARCH_PATCH=$(REPLY_FAST_DIR)/patch.tcl SEARCH_DIR=$(REPLY_FAST_DIR) SEARCH_SDC=$(FAST_SDC) SEARCH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/search_eco.tcl,$(FAST_DIR)/final.odb $(REPLY_FAST_DIR)/patch.tcl $(FAST_SDC) $(SETUP) flow/wire_shapes.tcl flow/search_eco.tcl,$(REPLY_FAST_DIR)/patched.odb)

reply-fast-route: reply-fast-place
	$(call run_stage,reply_fast_route,env ROUTE_NAME=reply_fast_route ROUTE_EXTRA_VT=SLVT ROUTE_INPUT=$(REPLY_FAST_DIR)/patched.odb ROUTE_NETS=$(REPLY_FAST_DIR)/route_nets.txt ROUTE_OUTPUT=$(REPLY_FAST_DIR)/routed.odb $(RUN_OPENROAD) flow/search_route.tcl,$(REPLY_FAST_DIR)/patched.odb $(REPLY_FAST_DIR)/route_nets.txt $(SETUP) flow/wire_shapes.tcl flow/search_route.tcl scripts/compare_wires.py,$(REPLY_FAST_DIR)/routed.odb)

reply-fast-finish: reply-fast-route
	$(call run_stage,reply_fast_finish,env FINISH_INPUT=$(REPLY_FAST_DIR)/routed.odb FINISH_DIR=$(REPLY_FAST_DIR) FINISH_REPORTS=$(REPLY_FAST_DIR)/reports FINISH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/finish.tcl,$(REPLY_FAST_DIR)/routed.odb $(SETUP) flow/finish.tcl,$(REPLY_FAST_DIR)/final.gds)

reply-fast-wires: reply-fast-finish
	$(call run_stage,reply_fast_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --allow $(REPLY_FAST_DIR)/changed_nets.txt $(FAST_DIR)/final.odb $(REPLY_FAST_DIR)/final.odb | tee $(REPLY_FAST_DIR)/reports/wires.txt',$(FAST_DIR)/final.odb $(REPLY_FAST_DIR)/final.odb $(REPLY_FAST_DIR)/changed_nets.txt scripts/compare_wires.py,$(REPLY_FAST_DIR)/reports/wires.txt)

reply-views: reply-eco-finish reply-fast-finish
	$(call write_views,reply_eco_views,$(REPLY_ECO_DIR),$(ECO_SDC),SLVT)
	$(call write_views,reply_fast_views,$(REPLY_FAST_DIR),$(FAST_SDC),SLVT)

signoff-reply-eco: reply-eco-wires
	@$(MAKE) --no-print-directory signoff-reply-eco-only

signoff-reply-fast: reply-fast-wires
	@$(MAKE) --no-print-directory signoff-reply-fast-only

# every own check with the mended sources and the grade's database and constraints
signoff-reply-eco-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_reply_eco_search.toml SIGNOFF_OUT=$(REPLY_ECO_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(REPLY_ECO_OWN_ARGS)" \
	  GATING_ENV="BUILD_DIR=$(REPLY_ECO_DIR) FUNC_SDC=$(ECO_SDC) GATING_EXTRA_VT=SLVT"

signoff-reply-fast-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_reply_fast_search.toml SIGNOFF_OUT=$(REPLY_FAST_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(REPLY_FAST_OWN_ARGS)" \
	  GATING_ENV="BUILD_DIR=$(REPLY_FAST_DIR) FUNC_SDC=$(FAST_SDC) GATING_EXTRA_VT=SLVT"
