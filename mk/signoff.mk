# the whole sign-off from a clean checkout: every stage to the GDS and the hand-off views, the
# sign-off command, the floorplan and scan rules on the final database and the own checks; each
# part runs, and any failure fails the target

.PHONY: signoff signoff-check-fails

# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds handoff
	@status=0; \
	signoff run signoff/teal_arx.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	CHECK_ODB=$(FLOW_BUILD)/final/teal_arx.odb CHECK_CHAINS=$(FLOW_BUILD)/place/scan_chains.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the own checks and the layout check, each run once on a broken input, which it must reject
signoff-check-fails: gds
	$(MAKE) own-check-fails
	$(MAKE) gds-check-fails
