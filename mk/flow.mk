FLOW_BUILD := $(BUILD)/teal_arx
LANES ?=
THREADS := 4
ROUTE_THREADS := 12

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

SYNTH_INPUTS := design.json $(RTL_FILES) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := flow/run.tcl flow/settings.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(FLOW_BUILD)/synth/teal_arx.v
PLACE_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/place.tcl flow/pdn.tcl flow/scan.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/floorplan/teal_arx.odb
TIMING_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/timing.tcl $(SDC_FILES) $(FLOW_BUILD)/place/teal_arx.odb
CTS_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/shift_hold.tcl flow/cts.tcl flow/hold.tcl flow/sram_clock.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/place/teal_arx.odb
GLOBAL_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/global_route.tcl $(SDC_FILES) $(FLOW_BUILD)/cts/teal_arx.odb
ROUTE_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/route.tcl $(SDC_FILES) $(FLOW_BUILD)/global/teal_arx.odb
ECO_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/eco.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/route/teal_arx.odb

# A stage reruns when the content of its inputs changes. Each stamp holds their hashes and is
# rewritten only when those differ, so its date moves only with a change of content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "LANES=$(LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a tool with its log and wall time beside the stage's database
# (a third argument names a further step of the stage, with its own log and time)
define run_stage
	@echo "flow: $(or $(3),$(1))"
	@start=$$(date +%s); \
	BUILD_DIR=$(FLOW_BUILD) LANES=$(LANES) $(2) > $(FLOW_BUILD)/$(1)/$(or $(3),$(1)).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/$(1)/$(or $(3),seconds)$(if $(3),_seconds).txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/$(1)/$(or $(3),$(1)).log; echo "flow: $(or $(3),$(1)) failed, see $(FLOW_BUILD)/$(1)/$(or $(3),$(1)).log"; exit 1; fi
	@echo "flow: $(or $(3),$(1)) done in $$(cat $(FLOW_BUILD)/$(1)/$(or $(3),seconds)$(if $(3),_seconds).txt) s"
endef

.PHONY: synth floorplan place cts global route eco closure bit-hold trunks margin finish loads timing congestion early checks check-fails flow-ci lanes picture FORCE

synth: $(FLOW_BUILD)/synth/teal_arx.v
floorplan: $(FLOW_BUILD)/floorplan/teal_arx.odb
place: $(FLOW_BUILD)/place/teal_arx.odb
timing: $(FLOW_BUILD)/timing/summary.txt

$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/synth/teal_arx.v: $(FLOW_BUILD)/synth/inputs.sha
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$" $(FLOW_BUILD)/synth/stat.txt | tail -1

$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/teal_arx.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/floorplan/teal_arx.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,STAGE_SCRIPT=flow/floorplan.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)

$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/floorplan/teal_arx.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/place/teal_arx.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call run_stage,place,STAGE_SCRIPT=flow/place.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)

cts: $(FLOW_BUILD)/cts/teal_arx.odb
global: $(FLOW_BUILD)/global/teal_arx.odb
route: $(FLOW_BUILD)/route/teal_arx.odb
eco: $(FLOW_BUILD)/eco/teal_arx.odb

$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/teal_arx.odb FORCE
	$(call stamp,$(CTS_INPUTS))

# the tree and its two-corner repair, then hold repair one corner or mode at a time (flow/hold.tcl)
$(FLOW_BUILD)/cts/teal_arx.odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call run_stage,cts,STAGE_SCRIPT=flow/cts.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)
	$(call run_stage,cts,HOLD_SESSION=bit_slow HOLD_INPUT=$(FLOW_BUILD)/cts/repaired.odb HOLD_OUTPUT=$(FLOW_BUILD)/cts/hold_bit_slow.odb \
	  STAGE_SCRIPT=flow/hold.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,hold_bit_slow)
	$(call run_stage,cts,HOLD_SESSION=bit_fast HOLD_INPUT=$(FLOW_BUILD)/cts/hold_bit_slow.odb HOLD_OUTPUT=$(FLOW_BUILD)/cts/hold_bit_fast.odb \
	  STAGE_SCRIPT=flow/hold.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,hold_bit_fast)
	$(call run_stage,cts,HOLD_SESSION=shift HOLD_INPUT=$(FLOW_BUILD)/cts/hold_bit_fast.odb HOLD_OUTPUT=$(FLOW_BUILD)/cts/teal_arx.odb \
	  STAGE_SCRIPT=flow/hold.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl,hold_shift)

$(FLOW_BUILD)/global/inputs.sha: $(FLOW_BUILD)/cts/teal_arx.odb FORCE
	$(call stamp,$(GLOBAL_INPUTS))

$(FLOW_BUILD)/global/teal_arx.odb: $(FLOW_BUILD)/global/inputs.sha
	$(call run_stage,global,STAGE_SCRIPT=flow/global_route.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)

$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/global/teal_arx.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/route/teal_arx.odb: $(FLOW_BUILD)/route/inputs.sha
	$(call run_stage,route,STAGE_SCRIPT=flow/route.tcl openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/run.tcl)

# the scripted ECO round on the routed database: repair from the routed wires' parasitics
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/route/teal_arx.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/eco/teal_arx.odb: $(FLOW_BUILD)/eco/inputs.sha
	$(call run_stage,eco,STAGE_SCRIPT=flow/eco.tcl openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/run.tcl)

# the closure round: setup, slew and load repaired on the routed wires first (flow/closure.tcl)
CLOSURE_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/closure.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/eco/teal_arx.odb
closure: $(FLOW_BUILD)/closure/teal_arx.odb

$(FLOW_BUILD)/closure/inputs.sha: $(FLOW_BUILD)/eco/teal_arx.odb FORCE
	$(call stamp,$(CLOSURE_INPUTS))

$(FLOW_BUILD)/closure/teal_arx.odb: $(FLOW_BUILD)/closure/inputs.sha
	$(call run_stage,closure,ECO_THREADS=8 STAGE_SCRIPT=flow/closure.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl)

# the bit clock's hold at the fast corner, in a session of that corner alone (flow/bit_hold.tcl)
BIT_HOLD_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/bit_hold.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/closure/teal_arx.odb
bit-hold: $(FLOW_BUILD)/bit_hold/teal_arx.odb

$(FLOW_BUILD)/bit_hold/inputs.sha: $(FLOW_BUILD)/closure/teal_arx.odb FORCE
	$(call stamp,$(BIT_HOLD_INPUTS))

$(FLOW_BUILD)/bit_hold/teal_arx.odb: $(FLOW_BUILD)/bit_hold/inputs.sha
	$(call run_stage,bit_hold,ECO_THREADS=8 STAGE_SCRIPT=flow/bit_hold.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl)

# the last round: shift hold on the routed wires and the clock trunks wired again (flow/trunks.tcl)
TRUNKS_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/shift_hold.tcl flow/trunks.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/bit_hold/teal_arx.odb
trunks: $(FLOW_BUILD)/trunks/teal_arx.odb

$(FLOW_BUILD)/trunks/inputs.sha: $(FLOW_BUILD)/bit_hold/teal_arx.odb FORCE
	$(call stamp,$(TRUNKS_INPUTS))

$(FLOW_BUILD)/trunks/teal_arx.odb: $(FLOW_BUILD)/trunks/inputs.sha
	$(call run_stage,trunks,ECO_THREADS=8 STAGE_SCRIPT=flow/trunks.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl)

# the antenna margin round: a diode beside each gate within 90% of an antenna rule, by the router's
# own figures (flow/antenna_margin.tcl)
MARGIN_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/antenna_margin.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/trunks/teal_arx.odb
margin: $(FLOW_BUILD)/margin/teal_arx.odb

$(FLOW_BUILD)/margin/inputs.sha: $(FLOW_BUILD)/trunks/teal_arx.odb FORCE
	$(call stamp,$(MARGIN_INPUTS))

$(FLOW_BUILD)/margin/teal_arx.odb: $(FLOW_BUILD)/margin/inputs.sha
	$(call run_stage,margin,ECO_THREADS=8 STAGE_SCRIPT=flow/antenna_margin.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl)

# the finishing round: setup by sizing alone, then the forwarded outputs' hold at the fast corner
# (flow/finish.tcl)
FINISH_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/finish.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/margin/teal_arx.odb
finish: $(FLOW_BUILD)/finish/teal_arx.odb

$(FLOW_BUILD)/finish/inputs.sha: $(FLOW_BUILD)/margin/teal_arx.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FLOW_BUILD)/finish/teal_arx.odb: $(FLOW_BUILD)/finish/inputs.sha
	$(call run_stage,finish,FINISH_SESSION=setup ECO_THREADS=8 STAGE_SCRIPT=flow/finish.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl,setup)
	$(call run_stage,finish,FINISH_SESSION=ports ECO_THREADS=8 STAGE_SCRIPT=flow/finish.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl,ports)

# macro outputs over their load limit: the cell that each drives moved toward its pin
# (flow/macro_loads.tcl)
LOADS_INPUTS := flow/run.tcl flow/settings.tcl flow/rc.tcl flow/checks.tcl flow/incremental.tcl flow/macro_loads.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/finish/teal_arx.odb
loads: $(FLOW_BUILD)/loads/teal_arx.odb

$(FLOW_BUILD)/loads/inputs.sha: $(FLOW_BUILD)/finish/teal_arx.odb FORCE
	$(call stamp,$(LOADS_INPUTS))

$(FLOW_BUILD)/loads/teal_arx.odb: $(FLOW_BUILD)/loads/inputs.sha
	$(call run_stage,loads,ECO_THREADS=8 STAGE_SCRIPT=flow/macro_loads.tcl openroad -no_init -no_splash -threads 8 -exit flow/run.tcl)

$(FLOW_BUILD)/timing/inputs.sha: $(FLOW_BUILD)/place/teal_arx.odb FORCE
	$(call stamp,$(TIMING_INPUTS))

$(FLOW_BUILD)/timing/summary.txt: $(FLOW_BUILD)/timing/inputs.sha
	$(call run_stage,timing,STAGE_SCRIPT=flow/timing.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)
	@cat $@

# global routing of the placed design, for the congestion map; not part of CI
CONGESTION_INPUTS := flow/run.tcl flow/settings.tcl flow/congestion.tcl $(FLOW_BUILD)/place/teal_arx.odb
congestion: $(FLOW_BUILD)/congestion/overflow.txt

$(FLOW_BUILD)/congestion/inputs.sha: $(FLOW_BUILD)/place/teal_arx.odb FORCE
	$(call stamp,$(CONGESTION_INPUTS))

$(FLOW_BUILD)/congestion/overflow.txt: $(FLOW_BUILD)/congestion/inputs.sha
	$(call run_stage,congestion,STAGE_SCRIPT=flow/congestion.tcl openroad -no_init -no_splash -threads $(THREADS) -exit flow/run.tcl)
	@cat $@

# constraints and taps on the placed database
early: place
	signoff run signoff/teal_arx.toml --early $(FLOW_BUILD)/place/teal_arx.odb --out $(BUILD)/signoff_early

# floorplan and scan rules on the placed database
checks: place
	CHECK_ODB=$(FLOW_BUILD)/place/teal_arx.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the flow's checks and the rule check must reject broken inputs
check-fails: place
	openroad -no_init -no_splash -exit tests/cases/flow_checks.tcl
	@mkdir -p $(BUILD)/check_fails
	openroad -no_init -no_splash -exit tests/cases/rotate_bank.tcl
	@if CHECK_ODB=$(BUILD)/check_fails/teal_arx.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_fails/check.log 2>&1; then \
	  echo "check_floorplan passed a bank that faces away from its band"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/check_fails/check.log; echo "check_floorplan rejected the bad floorplan, as it must"; fi

# what CI runs of the flow, in this order
flow-ci:
	$(MAKE) timing
	$(MAKE) checks
	$(MAKE) check-fails
	$(MAKE) early

# cell count for another lane count: make lanes LANES=3
lanes:
	@test -n "$(LANES)" || { echo "give LANES=1, 2 or 3"; exit 1; }
	@mkdir -p $(BUILD)/teal_arx_lanes$(LANES)/synth
	BUILD_DIR=$(BUILD)/teal_arx_lanes$(LANES) LANES=$(LANES) yosys -q -l $(BUILD)/teal_arx_lanes$(LANES)/synth/synth.log -c flow/synth.tcl > /dev/null
	@grep -E "cells$$" $(BUILD)/teal_arx_lanes$(LANES)/synth/stat.txt | tail -1

FORCE:

# small picture of the placed design for a run record: make picture PICTURE=runs/NAME.png
PICTURE ?= $(FLOW_BUILD)/place/teal_arx.png
picture: place
	echo "read_db $(FLOW_BUILD)/place/teal_arx.odb; write_def $(FLOW_BUILD)/place/teal_arx.def" > $(FLOW_BUILD)/place/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_BUILD)/place/write_def.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_png.py $(FLOW_BUILD)/place/teal_arx.def $(PICTURE) 2> /dev/null
