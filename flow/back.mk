# clock tree, routing and finish, on the stage pattern of the main Makefile
.PHONY: cts groute droute route finish

cts: place
	$(call run_stage,cts,$(RUN_OPENROAD) flow/cts.tcl,$(BUILD_DIR)/place.odb $(SDC_FILES) $(SETUP) flow/cts.tcl,$(BUILD_DIR)/cts.odb)

groute: cts
	$(call run_stage,groute,$(RUN_OPENROAD) flow/groute.tcl,$(BUILD_DIR)/cts.odb $(SDC_FILES) $(SETUP) flow/groute.tcl,$(BUILD_DIR)/groute.odb)

droute: groute
	$(call run_stage,droute,$(RUN_OPENROAD) flow/droute.tcl,$(BUILD_DIR)/groute.odb $(SDC_FILES) $(SETUP) flow/droute.tcl,$(BUILD_DIR)/droute.odb)

route: droute

finish: droute
	$(call run_stage,finish,$(RUN_OPENROAD) flow/finish.tcl,$(BUILD_DIR)/droute.odb $(SDC_FILES) $(SETUP) flow/finish.tcl,$(BUILD_DIR)/final.gds)
