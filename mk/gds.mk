GDS_SOURCE_ODB ?= $(FLOW_BUILD)/loads/teal_arx.odb
GDS_DIR := $(FLOW_BUILD)/final
GDS_SCRATCH := $(BUILD)/gds
GDS_INPUTS := mk/gds.mk flow/settings.tcl flow/gds.tcl scripts/stream_gds.py scripts/fill_gds.py scripts/check_gds.py \
	$(GDS_SOURCE_ODB)
# the layout that gds-density reads; another can be given, e.g. the unfilled stream
DENSITY_GDS ?= $(GDS_DIR)/teal_arx.gds

# runs one step of the GDS build with its log in the final folder
define gds_step
	@echo "gds: $(1)"
	@$(2) > $(GDS_DIR)/$(1).log 2>&1 || { tail -20 $(GDS_DIR)/$(1).log; echo "gds: $(1) failed, see $(GDS_DIR)/$(1).log"; exit 1; }
endef

.PHONY: gds gds-check gds-density gds-check-fails

gds: $(GDS_DIR)/teal_arx.gds

$(GDS_DIR)/inputs.sha: $(GDS_SOURCE_ODB) FORCE
	$(call stamp,$(GDS_INPUTS))

$(GDS_DIR)/teal_arx.gds: $(GDS_DIR)/inputs.sha
	@mkdir -p $(GDS_SCRATCH)
	@rm -f $@
	@date +%s > $(GDS_DIR)/start.txt
	cp $(GDS_SOURCE_ODB) $(GDS_DIR)/teal_arx.odb
	$(call gds_step,def,BUILD_DIR=$(FLOW_BUILD) openroad -no_init -no_splash -exit flow/gds.tcl)
	$(call gds_step,stream,$(PYTHON_EXE) scripts/stream_gds.py --def $(GDS_DIR)/teal_arx.def --top teal_arx \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --lefs $(GDS_DIR)/lefs.txt --gds $(GDS_DIR)/gds_files.txt \
	  --seal $(GDS_DIR)/sealring.gds --out $(GDS_SCRATCH)/teal_arx_unfilled.gds)
	$(call gds_step,fill,$(PYTHON_EXE) scripts/fill_gds.py --gds $(GDS_SCRATCH)/teal_arx_unfilled.gds --top teal_arx \
	  --spacers $(GDS_DIR)/spacers.txt --out $(GDS_DIR)/teal_arx.tmp.gds)
	$(call gds_step,check,$(PYTHON_EXE) scripts/check_gds.py --gds $(GDS_DIR)/teal_arx.tmp.gds --def $(GDS_DIR)/teal_arx.def \
	  --lefs $(GDS_DIR)/lefs.txt --top teal_arx)
	@grep -E "^fill: +[A-Za-z0-9]+ +[0-9]+ um2" $(GDS_DIR)/fill.log
	@mv $(GDS_DIR)/teal_arx.tmp.gds $@
	@echo "$$(( $$(date +%s) - $$(cat $(GDS_DIR)/start.txt) ))" > $(GDS_DIR)/seconds.txt
	@echo "gds: $@ in $$(cat $(GDS_DIR)/seconds.txt) s"

# empty cells, lost vias, seal ring and fill on the final layout
gds-check: gds
	$(PYTHON_EXE) scripts/check_gds.py --gds $(GDS_DIR)/teal_arx.gds --def $(GDS_DIR)/teal_arx.def \
	  --lefs $(GDS_DIR)/lefs.txt --top teal_arx

# the kit's density rules, run as sign-off runs them; about 25 minutes on 2 threads
gds-density: $(DENSITY_GDS)
	$(PYTHON_EXE) scripts/density_gds.py --gds $(DENSITY_GDS) --top teal_arx --out $(GDS_SCRATCH)/density --threads 2

# the layout check must reject a master without layout and a via kind that went missing
gds-check-fails: gds
	$(PYTHON_EXE) tests/cases/break_gds.py $(GDS_DIR)/teal_arx.gds $(GDS_SCRATCH)/bad
	@for case in empty_master lost_vias; do \
	  if $(PYTHON_EXE) scripts/check_gds.py --gds $(GDS_SCRATCH)/bad/$$case.gds --def $(GDS_DIR)/teal_arx.def \
	    --lefs $(GDS_DIR)/lefs.txt --top teal_arx > $(GDS_SCRATCH)/bad/$$case.log 2>&1; then \
	    echo "check_gds passed the bad layout $$case"; exit 1; \
	  else grep FAIL $(GDS_SCRATCH)/bad/$$case.log | head -3; echo "check_gds rejected $$case, as it must"; fi; \
	done
