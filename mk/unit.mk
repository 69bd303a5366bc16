# unit benches: clock recovery alone against the reference model's convergence runs

UNIT_PI := $(BUILD)/unit_pi
UNIT_PI_SECONDS := 300
UNIT_PI_SENDERS := 0 1
UNIT_PI_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal --top-module pi_loop_tb -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2

# faults for pi-convergence-fails, each a line of rtl/pi_loop.sv and what replaces it in the copy,
# with the failure that must follow: the error's sign inverted opens the loop, and the integral
# term dropped leaves the second half's mean exactly as it was, so only the model points catch it
UNIT_PI_FAULTS := sign integrator
UNIT_PI_LINE_sign := assign error_shifted = 48'(error) <<< 15;
UNIT_PI_FAULT_sign := assign error_shifted = 48'(-error) <<< 15;
UNIT_PI_EXPECT_sign := is more than .* ppm from the sender
UNIT_PI_LINE_integrator := term_i_wide <= error_shifted >>> integral_shift;
UNIT_PI_FAULT_integrator := term_i_wide <= '0;
UNIT_PI_EXPECT_integrator := points differ from the model

.PHONY: pi-convergence pi-convergence-fails pi-convergence-run $(UNIT_PI_FAULTS:%=pi-convergence-fault-%)

# builds the bench on UNIT_PI_SOURCE in UNIT_PI_CASE and runs each sender as its own process;
# it fails unless every sender prints its PASS line and nothing failed
pi-convergence-run:
	@mkdir -p $(UNIT_PI_CASE)
	@$(UNIT_PI_VERILATOR) --Mdir $(UNIT_PI_CASE)/obj -o pi_loop_tb tb/unit/pi_loop_tb.sv $(UNIT_PI_SOURCE) > $(UNIT_PI_CASE)/build.log 2>&1 \
	  || { tail -20 $(UNIT_PI_CASE)/build.log; echo "pi-convergence: the bench did not build, see $(UNIT_PI_CASE)/build.log"; exit 1; }
	@status=0; pids=""; \
	for sender in $(UNIT_PI_SENDERS); do \
	  timeout $(UNIT_PI_SECONDS) $(UNIT_PI_CASE)/obj/pi_loop_tb +sender=$$sender > $(UNIT_PI_CASE)/sender$$sender.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for sender in $(UNIT_PI_SENDERS); do \
	  grep -E "^(CONVERGENCE|MISMATCH|FAIL|PI CONVERGENCE)|longest header" $(UNIT_PI_CASE)/sender$$sender.log \
	    || echo "sender $$sender: no result line"; \
	  if ! grep -qx "PI CONVERGENCE PASS" $(UNIT_PI_CASE)/sender$$sender.log \
	    || grep -qE "^(FAIL|MISMATCH|PI CONVERGENCE FAIL)|^CONVERGENCE ppm .* FAIL$$" $(UNIT_PI_CASE)/sender$$sender.log; then \
	    status=1; \
	  fi; \
	done; \
	exit $$status

pi-convergence:
	@$(MAKE) --no-print-directory pi-convergence-run UNIT_PI_CASE=$(UNIT_PI)/rtl UNIT_PI_SOURCE=rtl/pi_loop.sv

$(UNIT_PI_FAULTS:%=pi-convergence-fault-%): pi-convergence-fault-%:
	@mkdir -p $(UNIT_PI)/$*
	@test "$$(grep -cF "$(UNIT_PI_LINE_$*)" rtl/pi_loop.sv)" = 1 \
	  || { echo "pi-convergence-fails: the line of fault $* is not in rtl/pi_loop.sv exactly once"; exit 1; }
	sed "s/$(UNIT_PI_LINE_$*)/$(UNIT_PI_FAULT_$*)/" rtl/pi_loop.sv > $(UNIT_PI)/$*/pi_loop.sv
	@test "$$(grep -cF "$(UNIT_PI_FAULT_$*)" $(UNIT_PI)/$*/pi_loop.sv)" = 1 \
	  || { echo "pi-convergence-fails: fault $* was not applied"; exit 1; }
	@rm -rf $(UNIT_PI)/$*/run
	@if $(MAKE) --no-print-directory pi-convergence-run UNIT_PI_CASE=$(UNIT_PI)/$*/run UNIT_PI_SOURCE=$(UNIT_PI)/$*/pi_loop.sv \
	  > $(UNIT_PI)/$*/make.log 2>&1; then \
	  cat $(UNIT_PI)/$*/make.log; echo "pi-convergence passed fault $*"; exit 1; \
	fi
	@test -x $(UNIT_PI)/$*/run/obj/pi_loop_tb || { cat $(UNIT_PI)/$*/make.log; echo "pi-convergence-fails: the bench of fault $* did not build"; exit 1; }
	@grep -E "^(CONVERGENCE|FAIL)" $(UNIT_PI)/$*/make.log
	@grep -qE "^CONVERGENCE ppm .* FAIL$$" $(UNIT_PI)/$*/make.log && grep -qE "$(UNIT_PI_EXPECT_$*)" $(UNIT_PI)/$*/make.log \
	  || { echo "pi-convergence-fails: fault $* did not fail as expected ($(UNIT_PI_EXPECT_$*))"; exit 1; }
	@echo "pi-convergence rejected fault $*, as it must"

pi-convergence-fails:
	@for fault in $(UNIT_PI_FAULTS); do $(MAKE) --no-print-directory pi-convergence-fault-$$fault || exit 1; done
