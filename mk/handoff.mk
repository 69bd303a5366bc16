# hand-off views for chip integration, from the final database and GDS (flow/handoff.tcl)

HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_INPUTS := flow/run.tcl flow/settings.tcl flow/checks.tcl flow/incremental.tcl flow/handoff.tcl \
	scripts/sort_liberty_arcs.py $(SDC_FILES) \
	$(GDS_DIR)/teal_arx.odb $(GDS_DIR)/teal_arx.gds
HANDOFF_VIEWS := teal_arx.gds teal_arx.lef teal_arx.v teal_arx_pg.v teal_arx_slow.spef teal_arx_fast.spef \
	teal_arx_func.sdc teal_arx_scan_shift.sdc teal_arx_slow.lib teal_arx_fast.lib

.PHONY: handoff liberty-order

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
	python3 scripts/sort_liberty_arcs.py $(HANDOFF_DIR)/teal_arx_slow.lib
	python3 scripts/sort_liberty_arcs.py $(HANDOFF_DIR)/teal_arx_fast.lib
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: no $$view"; exit 1; }; done
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > views.sha.new && mv views.sha.new views.sha
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# the timing models' writer lists a pin's arcs in an order that changes between sessions, so
# scripts/sort_liberty_arcs.py puts them in one order: two orders of the same arcs must give one
# text, and a model with an unclosed group must be refused
LIBERTY_ORDER_DIR := $(BUILD)/liberty_order
liberty-order:
	@mkdir -p $(LIBERTY_ORDER_DIR)
	@! cmp -s tests/cases/liberty_order_a.lib tests/cases/liberty_order_b.lib || { echo "liberty-order: the two orders are one text"; exit 1; }
	python3 scripts/sort_liberty_arcs.py tests/cases/liberty_order_a.lib $(LIBERTY_ORDER_DIR)/a.lib
	python3 scripts/sort_liberty_arcs.py tests/cases/liberty_order_b.lib $(LIBERTY_ORDER_DIR)/b.lib
	@cmp $(LIBERTY_ORDER_DIR)/a.lib $(LIBERTY_ORDER_DIR)/b.lib || { echo "liberty-order: FAIL, the two orders stay apart"; exit 1; }
	@if python3 scripts/sort_liberty_arcs.py tests/cases/liberty_order_broken.lib $(LIBERTY_ORDER_DIR)/broken.lib; then \
	  echo "liberty-order: FAIL, a model with an unclosed group was accepted"; exit 1; fi
	@echo "liberty-order: PASS"
