# release 1.1: SEARCH as a functional ECO on both frozen revisions
SEARCH_DIR := $(BUILD_DIR)/search
SEARCH_ECO_DIR := $(SEARCH_DIR)/eco
SEARCH_SOURCES := $(SEARCH_DIR)/src
SEARCH_RTL := $(addprefix $(SEARCH_SOURCES)/,$(RTL_FILES))
SEARCH_SIGNOFF_OUT ?= build/signoff-search
SEARCH_ECO_SIGNOFF_OUT ?= build/signoff-eco-search
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PATCH_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach kind,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
SEARCH_OWN_ARGS = CHECKS_DIR=build/checks-search DESIGN_JSON=$(SEARCH_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(SEARCH_DIR)/final.odb XRESET_NETLIST=$(SEARCH_DIR)/final.v \
  FINAL_DB=$(SEARCH_DIR)/final.odb FINAL_SPEF=$(SEARCH_DIR)/final.spef
SEARCH_ECO_OWN_ARGS = CHECKS_DIR=build/checks-eco-search DESIGN_JSON=$(SEARCH_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(SEARCH_ECO_DIR)/final.odb XRESET_NETLIST=$(SEARCH_ECO_DIR)/final.v \
  FINAL_DB=$(SEARCH_ECO_DIR)/final.odb FINAL_SPEF=$(SEARCH_ECO_DIR)/final.spef IDLE_SDC=$(ECO_SDC)

.PHONY: search-sources search-synth search-patch search-place search-route search-finish search-wires \
  search-eco-wires search-eco-rounds search-eco-finish search-views signoff-search signoff-eco-search \
  signoff-search-only signoff-eco-search-only

# patched copies of the RTL, model and testbench, and their design description
search-sources:
	$(call run_stage,search_sources,scripts/search_sources.sh $(SEARCH_SOURCES) $(SEARCH_DIR)/design.json,$(DESIGN_JSON) $(RTL_FILES) model/emt_model.sv tb/emt_tb.sv eco/search.patch eco/search_tests.txt scripts/search_sources.sh scripts/search_design.py,$(SEARCH_DIR)/design.json)

search-synth: search-sources
	$(call run_stage,search_synth,env DESIGN_JSON=$(SEARCH_DIR)/design.json BUILD_DIR=$(SEARCH_DIR) $(YOSYS) -c flow/synth.tcl,$(SEARCH_DIR)/design.json $(SEARCH_RTL) $(SETUP) flow/synth.tcl,$(SEARCH_DIR)/synth.v)

# the changed cones, from the frozen base's netlist and the new synthesis
# SEARCH changes the update engine's decision only for its own opcode, and
# the register block's checks only for a COMMAND write of that opcode.
PATCH_CONDITIONS := --condition u_update.opcode=5 --condition 'reg_wdata[2:0]=5'
search-patch: search-synth finish
	$(call run_stage,search_patch,python3 scripts/search_patch.py --frozen $(BUILD_DIR)/final.v --synth $(SEARCH_DIR)/synth.v --lef $(PATCH_LEFS) --liberty $(PATCH_LIBS) --work $(SEARCH_DIR)/patch --skip-ports 'scan_out*' $(PATCH_CONDITIONS) --tcl $(SEARCH_DIR)/patch.tcl --report $(SEARCH_DIR)/reports/patch.txt,$(BUILD_DIR)/final.v $(SEARCH_DIR)/synth.v scripts/search_patch.py flow/search.mk,$(SEARCH_DIR)/patch.tcl)

search-place: search-patch
	$(call run_stage,search_place,env SEARCH_INPUT=$(BUILD_DIR)/final.odb SEARCH_PATCH=$(SEARCH_DIR)/patch.tcl SEARCH_DIR=$(SEARCH_DIR) $(RUN_OPENROAD) flow/search_eco.tcl,$(BUILD_DIR)/final.odb $(SEARCH_DIR)/patch.tcl $(SETUP) flow/wire_shapes.tcl flow/search_eco.tcl,$(SEARCH_DIR)/patched.odb)

search-route: search-place
	$(call run_stage,search_route,env ROUTE_INPUT=$(SEARCH_DIR)/patched.odb ROUTE_NETS=$(SEARCH_DIR)/route_nets.txt ROUTE_OUTPUT=$(SEARCH_DIR)/routed.odb $(RUN_OPENROAD) flow/search_route.tcl,$(SEARCH_DIR)/patched.odb $(SEARCH_DIR)/route_nets.txt $(SETUP) flow/wire_shapes.tcl flow/search_route.tcl,$(SEARCH_DIR)/routed.odb)

search-finish: search-route
	$(call run_stage,search_finish,env FINISH_INPUT=$(SEARCH_DIR)/routed.odb FINISH_DIR=$(SEARCH_DIR) FINISH_REPORTS=$(SEARCH_DIR)/reports $(RUN_OPENROAD) flow/finish.tcl,$(SEARCH_DIR)/routed.odb $(SETUP) flow/finish.tcl,$(SEARCH_DIR)/final.gds)

# every net of the frozen base keeps its wires, but those whose pins the patch changed
search-wires: search-finish
	$(call run_stage,search_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --allow $(SEARCH_DIR)/changed_nets.txt $(BUILD_DIR)/final.odb $(SEARCH_DIR)/final.odb | tee $(SEARCH_DIR)/reports/wires.txt',$(BUILD_DIR)/final.odb $(SEARCH_DIR)/final.odb $(SEARCH_DIR)/changed_nets.txt scripts/compare_wires.py,$(SEARCH_DIR)/reports/wires.txt)

# the speed grade of release 1.1: the Vt-swap round on the release 1.1 base
search-eco-rounds: search-wires
	$(call run_stage,search_eco_round1,env ROUND=round1 ROUND_INPUT=$(SEARCH_DIR)/final.odb ROUND_DIR=$(SEARCH_ECO_DIR) $(RUN_OPENROAD) eco/vt_swap.tcl,$(SEARCH_DIR)/final.odb $(SEARCH_DIR)/final.spef $(ECO_SDC) $(SETUP) eco/vt_swap.tcl,$(SEARCH_ECO_DIR)/round1.odb)

search-eco-finish: search-eco-rounds
	$(call run_stage,search_eco_finish,env FINISH_INPUT=$(SEARCH_ECO_DIR)/round1.odb FINISH_DIR=$(SEARCH_ECO_DIR) FINISH_REPORTS=$(SEARCH_ECO_DIR) FINISH_EXTRA_VT=SLVT $(RUN_OPENROAD) flow/finish.tcl,$(SEARCH_ECO_DIR)/round1.odb $(SETUP) flow/finish.tcl,$(SEARCH_ECO_DIR)/final.gds)

search-eco-wires: search-eco-finish
	$(call run_stage,search_eco_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --allow $(SEARCH_DIR)/changed_nets.txt $(BUILD_DIR)/final.odb $(SEARCH_ECO_DIR)/final.odb | tee $(SEARCH_ECO_DIR)/wires.txt',$(BUILD_DIR)/final.odb $(SEARCH_ECO_DIR)/final.odb $(SEARCH_DIR)/changed_nets.txt scripts/compare_wires.py,$(SEARCH_ECO_DIR)/wires.txt)

search-views: search-eco-finish
	$(call write_views,search_views,$(SEARCH_DIR),$(FUNC_SDC),)
	$(call write_views,search_eco_views,$(SEARCH_ECO_DIR),$(ECO_SDC),SLVT)

signoff-search: search-finish
	@$(MAKE) --no-print-directory signoff-search-only

signoff-eco-search: search-eco-wires
	@$(MAKE) --no-print-directory signoff-eco-search-only

# every own check on both, with the patched RTL, the design description and the databases of release 1.1
signoff-search-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_search.toml SIGNOFF_OUT=$(SEARCH_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(SEARCH_OWN_ARGS)" GATING_ENV="BUILD_DIR=$(SEARCH_DIR)"

signoff-eco-search-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_eco_search.toml SIGNOFF_OUT=$(SEARCH_ECO_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(SEARCH_ECO_OWN_ARGS)" \
	  GATING_ENV="BUILD_DIR=$(SEARCH_ECO_DIR) FUNC_SDC=$(ECO_SDC) GATING_EXTRA_VT=SLVT"
