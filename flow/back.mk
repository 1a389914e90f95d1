# clock tree, routing and finish, on the stage pattern of the main Makefile
.PHONY: cts groute droute route eco finish views

cts: place
	$(call run_stage,cts,$(RUN_OPENROAD) flow/cts.tcl,$(BUILD_DIR)/place.odb $(SDC_FILES) $(SETUP) flow/cts.tcl,$(BUILD_DIR)/cts.odb)

groute: cts
	$(call run_stage,groute,$(RUN_OPENROAD) flow/groute.tcl,$(BUILD_DIR)/cts.odb $(SDC_FILES) $(SETUP) flow/groute.tcl,$(BUILD_DIR)/groute.odb)

droute: groute
	$(call run_stage,droute,$(RUN_OPENROAD) flow/droute.tcl,$(BUILD_DIR)/groute.odb $(SDC_FILES) $(SETUP) flow/droute.tcl,$(BUILD_DIR)/droute.odb)

route: droute

# timing repair on the routed database, which passes it through when nothing misses
eco: droute
	$(call run_stage,eco,$(RUN_OPENROAD) flow/eco.tcl,$(BUILD_DIR)/droute.odb $(SDC_FILES) $(SETUP) flow/eco.tcl,$(BUILD_DIR)/eco.odb)

finish: eco
	$(call run_stage,finish,$(RUN_OPENROAD) flow/finish.tcl,$(BUILD_DIR)/eco.odb $(SDC_FILES) $(SETUP) flow/finish.tcl,$(BUILD_DIR)/final.gds)

# hand-off views, one session for each corner's timing model
views: finish
	$(call run_stage,views_TT,env VIEW_CORNER=TT $(RUN_OPENROAD) flow/views.tcl,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(FUNC_SDC) $(SETUP) flow/views.tcl,$(BUILD_DIR)/views/emt_TT.lib)
	$(call run_stage,views_SS,env VIEW_CORNER=SS $(RUN_OPENROAD) flow/views.tcl,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(FUNC_SDC) $(SETUP) flow/views.tcl,$(BUILD_DIR)/views/emt_SS.lib)
	$(call run_stage,views_FF,env VIEW_CORNER=FF $(RUN_OPENROAD) flow/views.tcl,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(FUNC_SDC) $(SETUP) flow/views.tcl,$(BUILD_DIR)/views/emt_FF.lib)
