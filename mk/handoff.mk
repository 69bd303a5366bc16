# hand-off views for chip integration, from the final database and GDS (flow/handoff.tcl)

HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_INPUTS := flow/run.tcl flow/settings.tcl flow/checks.tcl flow/incremental.tcl flow/handoff.tcl $(SDC_FILES) \
	$(GDS_DIR)/teal_arx.odb $(GDS_DIR)/teal_arx.gds
HANDOFF_VIEWS := teal_arx.gds teal_arx.lef teal_arx.v teal_arx_pg.v teal_arx_slow.spef teal_arx_fast.spef \
	teal_arx_func.sdc teal_arx_scan_shift.sdc teal_arx_slow.lib teal_arx_fast.lib

.PHONY: handoff

handoff: $(HANDOFF_DIR)/views.sha

$(HANDOFF_DIR)/inputs.sha: $(GDS_DIR)/teal_arx.gds FORCE
	$(call stamp,$(HANDOFF_INPUTS))

# one session for each timing model, since a model written with both corners loaded takes slow
# delays into the fast view in places
$(HANDOFF_DIR)/views.sha: $(HANDOFF_DIR)/inputs.sha
	@rm -f $@ $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%)
	cp $(GDS_DIR)/teal_arx.gds $(HANDOFF_DIR)/teal_arx.gds
	$(call run_stage,handoff,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=views STAGE_SCRIPT=flow/handoff.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,views)
	$(call run_stage,handoff,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=sdc_func STAGE_SCRIPT=flow/handoff.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,sdc_func)
	$(call run_stage,handoff,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=sdc_scan_shift STAGE_SCRIPT=flow/handoff.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,sdc_scan_shift)
	$(call run_stage,handoff,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=slow STAGE_SCRIPT=flow/handoff.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,slow)
	$(call run_stage,handoff,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION=fast STAGE_SCRIPT=flow/handoff.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,fast)
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: no $$view"; exit 1; }; done
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > views.sha.new && mv views.sha.new views.sha
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
