# clock tree, routing and finish, on the stage pattern of the main Makefile
.PHONY: cts groute droute route eco finish views base-views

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

# hand-off views of both revisions, the speed grade's in $(ECO_DIR)/views
views: base-views eco-views search-views fast-views spare-views metal-views reply-views

base-views: finish
	$(call write_views,views,$(BUILD_DIR),$(FUNC_SDC),)

# one session for each corner's timing model, and one for the shift mode's SDC
# $(1) stage prefix, $(2) database folder, $(3) functional SDC, $(4) Vt beyond the base's
define write_views
	$(call run_stage,$(1)_TT,env VIEW_SOURCE=$(2) FUNC_SDC=$(3) VIEW_EXTRA_VT=$(4) VIEW_CORNER=TT $(RUN_OPENROAD) flow/views.tcl,$(2)/final.odb $(2)/final.spef $(2)/final.v $(2)/final.gds $(3) /opt/signoff/sdc.tcl $(SETUP) flow/views.tcl,$(2)/views/emt_TT.lib)
	$(call run_stage,$(1)_SS,env VIEW_SOURCE=$(2) FUNC_SDC=$(3) VIEW_EXTRA_VT=$(4) VIEW_CORNER=SS $(RUN_OPENROAD) flow/views.tcl,$(2)/final.odb $(2)/final.spef $(3) /opt/signoff/sdc.tcl $(SETUP) flow/views.tcl,$(2)/views/emt_SS.lib)
	$(call run_stage,$(1)_FF,env VIEW_SOURCE=$(2) FUNC_SDC=$(3) VIEW_EXTRA_VT=$(4) VIEW_CORNER=FF $(RUN_OPENROAD) flow/views.tcl,$(2)/final.odb $(2)/final.spef $(3) /opt/signoff/sdc.tcl $(SETUP) flow/views.tcl,$(2)/views/emt_FF.lib)
	$(call run_stage,$(1)_shift,env VIEW_SOURCE=$(2) VIEW_EXTRA_VT=$(4) VIEW_MODE=shift $(RUN_OPENROAD) flow/views.tcl,$(2)/final.odb $(2)/final.spef $(SHIFT_SDC) /opt/signoff/sdc.tcl $(SETUP) flow/views.tcl,$(2)/views/emt_shift.sdc)
endef
