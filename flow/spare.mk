# release 1.3: spare cells in the release 1.1 base, and a metal-only change on them
SPARE_DIR = $(SEARCH_DIR)/spare
METAL_DIR = $(SPARE_DIR)/metal
METAL_SOURCES = $(METAL_DIR)/src
METAL_RTL = $(addprefix $(METAL_SOURCES)/,$(RTL_FILES))
SPARE_SIGNOFF_OUT ?= build/signoff-spare
METAL_SIGNOFF_OUT ?= build/signoff-metal
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
PATCH_SEQ_LIBS := $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SPARE_OWN_ARGS = CHECKS_DIR=build/checks-spare DESIGN_JSON=$(SEARCH_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(SPARE_DIR)/final.odb XRESET_NETLIST=$(SPARE_DIR)/final.v \
  FINAL_DB=$(SPARE_DIR)/final.odb FINAL_SPEF=$(SPARE_DIR)/final.spef
METAL_OWN_ARGS = CHECKS_DIR=build/checks-metal DESIGN_JSON=$(METAL_DIR)/design.json CHECK_STAGE= \
  CHECK_DB=$(METAL_DIR)/final.odb XRESET_NETLIST=$(METAL_DIR)/final.v \
  FINAL_DB=$(METAL_DIR)/final.odb FINAL_SPEF=$(METAL_DIR)/final.spef

.PHONY: spare-trial spare-route spare-finish spare-wires spare-report metal-sources metal-synth \
  metal-patch metal-eco metal-route metal-finish metal-wires metal-report spare-views metal-views \
  signoff-spare signoff-metal signoff-spare-only signoff-metal-only

# revision A, the 1.3 base: spare groups in free sites of the release 1.1 base,
# and only their tie nets routed, every other wire held
spare-route: search-wires
	$(call run_stage,spare_route,env SPARE_INPUT=$(SEARCH_DIR)/final.odb SPARE_SPEF=$(SEARCH_DIR)/final.spef SPARE_DIR=$(SPARE_DIR) flow/spare_route.sh,$(SEARCH_DIR)/final.odb $(SEARCH_DIR)/final.spef $(FUNC_SDC) $(SETUP) flow/wire_shapes.tcl flow/pin_access.tcl flow/spare.tcl scripts/spare_sites.py flow/spare_route.sh flow/search_route.tcl scripts/compare_wires.py,$(SPARE_DIR)/routed.odb)

# both changes of the metal revision mapped onto the placed spares and timed
# with placement parasitics, before the spares are routed
spare-trial: spare-route metal-synth
	$(call run_stage,spare_trial_patch,python3 scripts/metal_patch.py --base $(SEARCH_DIR)/final.v --synth $(METAL_DIR)/synth.v --lef $(PATCH_LEFS) --liberty $(PATCH_LIBS) $(PATCH_SEQ_LIBS) --edits $(SPARE_DIR)/trial_edits.txt --report $(SPARE_DIR)/reports/trial_patch.txt,$(SEARCH_DIR)/final.v $(METAL_DIR)/synth.v scripts/metal_patch.py scripts/search_patch.py,$(SPARE_DIR)/trial_edits.txt)
	$(call run_stage,spare_trial,env METAL_TRIAL=1 METAL_INPUT=$(SPARE_DIR)/patched.odb METAL_EDITS=$(SPARE_DIR)/trial_edits.txt METAL_DIR=$(SPARE_DIR)/trial $(RUN_OPENROAD) flow/metal.tcl,$(SPARE_DIR)/patched.odb $(SPARE_DIR)/trial_edits.txt $(FUNC_SDC) $(SETUP) flow/metal.tcl,$(SPARE_DIR)/trial/reports/trial.txt)

spare-finish: spare-route
	$(call run_stage,spare_finish,env FINISH_INPUT=$(SPARE_DIR)/routed.odb FINISH_DIR=$(SPARE_DIR) FINISH_REPORTS=$(SPARE_DIR)/reports $(RUN_OPENROAD) flow/finish.tcl,$(SPARE_DIR)/routed.odb $(SETUP) flow/finish.tcl,$(SPARE_DIR)/final.gds)

# against the release 1.1 base only the tie nets differ
spare-wires: spare-finish
	$(call run_stage,spare_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(TECH_LEF) --allow $(SPARE_DIR)/route_nets.txt $(SEARCH_DIR)/final.odb $(SPARE_DIR)/final.odb | tee $(SPARE_DIR)/reports/wires.txt',$(SEARCH_DIR)/final.odb $(SPARE_DIR)/final.odb $(SPARE_DIR)/route_nets.txt scripts/compare_wires.py,$(SPARE_DIR)/reports/wires.txt)

spare-report: spare-finish
	$(call run_stage,spare_report,bash -c 'set -o pipefail; env SPARE_DUMP=$(SPARE_DIR)/spares_dump.txt $(OPENROAD) -no_init -no_splash -exit -db $(SPARE_DIR)/final.odb scripts/spare_dump.tcl > $(SPARE_DIR)/spare_dump.log && python3 scripts/spare_report.py $(SPARE_DIR)/spares_dump.txt --max-distance 30 --groups-csv $(SPARE_DIR)/reports/spare_groups.csv | tee $(SPARE_DIR)/reports/spares.txt',$(SPARE_DIR)/final.odb scripts/spare_dump.tcl scripts/spare_report.py,$(SPARE_DIR)/reports/spares.txt)

# revision B, the metal revision: sources, synthesis and the netlist difference
metal-sources:
	$(call run_stage,metal_sources,scripts/patch_sources.sh $(METAL_SOURCES) $(METAL_DIR)/design.json eco/search.patch eco/metal.patch eco/reply.patch,$(DESIGN_JSON) $(RTL_FILES) model/emt_model.sv tb/emt_tb.sv eco/search.patch eco/search_tests.txt eco/metal.patch eco/metal_tests.txt eco/reply.patch eco/reply_tests.txt scripts/patch_sources.sh scripts/search_design.py,$(METAL_DIR)/design.json)

metal-synth: metal-sources
	$(call run_stage,metal_synth,env DESIGN_JSON=$(METAL_DIR)/design.json BUILD_DIR=$(METAL_DIR) $(YOSYS) -c flow/synth.tcl,$(METAL_DIR)/design.json $(METAL_RTL) $(SETUP) flow/synth.tcl,$(METAL_DIR)/synth.v)

metal-patch: spare-finish metal-synth
	$(call run_stage,metal_patch,python3 scripts/metal_patch.py --base $(SPARE_DIR)/final.v --synth $(METAL_DIR)/synth.v --lef $(PATCH_LEFS) --liberty $(PATCH_LIBS) $(PATCH_SEQ_LIBS) --edits $(METAL_DIR)/edits.txt --report $(METAL_DIR)/reports/patch.txt,$(SPARE_DIR)/final.v $(METAL_DIR)/synth.v scripts/metal_patch.py scripts/search_patch.py,$(METAL_DIR)/edits.txt)

# the edits on free spares of the routed 1.3 base
metal-eco: metal-patch
	$(call run_stage,metal_eco,env METAL_INPUT=$(SPARE_DIR)/final.odb METAL_EDITS=$(METAL_DIR)/edits.txt METAL_DIR=$(METAL_DIR) $(RUN_OPENROAD) flow/metal.tcl,$(SPARE_DIR)/final.odb $(METAL_DIR)/edits.txt $(FUNC_SDC) $(SETUP) flow/metal.tcl,$(METAL_DIR)/patched.odb)

metal-route: metal-eco
	$(call run_stage,metal_route,env ROUTE_NAME=metal_route ROUTE_TOP_LAYER=M4 ROUTE_INPUT=$(METAL_DIR)/patched.odb ROUTE_NETS=$(METAL_DIR)/route_nets.txt ROUTE_OUTPUT=$(METAL_DIR)/routed.odb $(RUN_OPENROAD) flow/search_route.tcl,$(METAL_DIR)/patched.odb $(METAL_DIR)/route_nets.txt $(SETUP) flow/wire_shapes.tcl flow/search_route.tcl scripts/compare_wires.py,$(METAL_DIR)/routed.odb)

metal-finish: metal-route
	$(call run_stage,metal_finish,env FINISH_INPUT=$(METAL_DIR)/routed.odb FINISH_DIR=$(METAL_DIR) FINISH_REPORTS=$(METAL_DIR)/reports $(RUN_OPENROAD) flow/finish.tcl,$(METAL_DIR)/routed.odb $(SETUP) flow/finish.tcl,$(METAL_DIR)/final.gds)

# against the 1.3 base only the changed nets differ, and the summary names the layers they use
metal-wires: metal-finish
	$(call run_stage,metal_wires,bash -c 'set -o pipefail; python3 scripts/compare_wires.py --lef $(TECH_LEF) --allow $(METAL_DIR)/changed_nets.txt $(SPARE_DIR)/final.odb $(METAL_DIR)/final.odb | tee $(METAL_DIR)/reports/wires.txt',$(SPARE_DIR)/final.odb $(METAL_DIR)/final.odb $(METAL_DIR)/changed_nets.txt scripts/compare_wires.py,$(METAL_DIR)/reports/wires.txt)

# the spares that the edits took are the only ones used
metal-report: metal-finish
	$(call run_stage,metal_report,bash -c 'set -o pipefail; env SPARE_DUMP=$(METAL_DIR)/spares_dump.txt $(OPENROAD) -no_init -no_splash -exit -db $(METAL_DIR)/final.odb scripts/spare_dump.tcl > $(METAL_DIR)/spare_dump.log && python3 scripts/spare_report.py $(METAL_DIR)/spares_dump.txt --expect-used $$(cat $(METAL_DIR)/used_spares.txt) | tee $(METAL_DIR)/reports/spares.txt',$(METAL_DIR)/final.odb $(METAL_DIR)/used_spares.txt scripts/spare_dump.tcl scripts/spare_report.py,$(METAL_DIR)/reports/spares.txt)

spare-views: spare-finish
	$(call write_views,spare_views,$(SPARE_DIR),$(FUNC_SDC),)

metal-views: metal-finish
	$(call write_views,metal_views,$(METAL_DIR),$(FUNC_SDC),)

signoff-spare: spare-wires spare-report spare-trial
	@$(MAKE) --no-print-directory signoff-spare-only

signoff-metal: metal-wires metal-report
	@$(MAKE) --no-print-directory signoff-metal-only

signoff-spare-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_spare_search.toml SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(SPARE_OWN_ARGS)" GATING_ENV="BUILD_DIR=$(SPARE_DIR)"

signoff-metal-only:
	@$(MAKE) --no-print-directory signoff-only SIGNOFF_CONFIG=signoff/emt_metal_search.toml SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
	  OWN_CHECK_ARGS="$(METAL_OWN_ARGS)" GATING_ENV="BUILD_DIR=$(METAL_DIR)"
