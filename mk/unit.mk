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

# spi_slave alone with the SCLK insertion delay swept against the chip select's rise
UNIT_SPI := $(BUILD)/unit_spi
UNIT_SPI_SECONDS := 120
UNIT_SPI_SOURCES := rtl/sync_cell.sv
UNIT_SPI_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal --top-module spi_slave_tb -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2

.PHONY: spi-capture spi-capture-fails spi-capture-run

# builds the bench on UNIT_SPI_SOURCE in UNIT_SPI_CASE; it fails unless the bench prints its PASS line
spi-capture-run:
	@mkdir -p $(UNIT_SPI_CASE)
	@$(UNIT_SPI_VERILATOR) --Mdir $(UNIT_SPI_CASE)/obj -o spi_slave_tb tb/unit/spi_slave_tb.sv $(UNIT_SPI_SOURCE) $(UNIT_SPI_SOURCES) \
	  > $(UNIT_SPI_CASE)/build.log 2>&1 \
	  || { tail -20 $(UNIT_SPI_CASE)/build.log; echo "spi-capture: the bench did not build, see $(UNIT_SPI_CASE)/build.log"; exit 1; }
	@timeout $(UNIT_SPI_SECONDS) $(UNIT_SPI_CASE)/obj/spi_slave_tb > $(UNIT_SPI_CASE)/run.log 2>&1; \
	grep -E "^(FAIL|clock delay|SPI CAPTURE)" $(UNIT_SPI_CASE)/run.log || echo "spi-capture: no result line"; \
	grep -qx "SPI CAPTURE PASS: [0-9]* frames" $(UNIT_SPI_CASE)/run.log && ! grep -qE "^(FAIL|SPI CAPTURE FAIL)" $(UNIT_SPI_CASE)/run.log

spi-capture:
	@$(MAKE) --no-print-directory spi-capture-run UNIT_SPI_CASE=$(UNIT_SPI)/rtl UNIT_SPI_SOURCE=rtl/spi_slave.sv

# The faulted copies load a held request from the shift logic again, which spi_cs_n clears. The
# write copy does so for the write word, and the read copy for the first read and the reads
# fetched ahead. The bench must fail on each copy for every clock delay from 0.25 ns up, with each
# of the copy's kinds of failure already at 0.25 ns, and on no frame at a delay of zero, where the
# clear cannot come first.
UNIT_SPI_FAULTS := write read
UNIT_SPI_PATCH_write := tests/cases/spi_capture_race.patch
UNIT_SPI_EXPECT_write := written
UNIT_SPI_PATCH_read := tests/cases/spi_read_race.patch
UNIT_SPI_EXPECT_read := addressed turned burst
UNIT_SPI_FAILURE_written := write of .*: no request
UNIT_SPI_FAILURE_addressed := read of .* ended after its address: no request
UNIT_SPI_FAILURE_turned := read of .* ended after its turnaround: 1 requests seen and 2 due
UNIT_SPI_FAILURE_burst := read burst of two words from .*: 3 requests seen and 4 due

.PHONY: $(UNIT_SPI_FAULTS:%=spi-capture-fault-%)

$(UNIT_SPI_FAULTS:%=spi-capture-fault-%): spi-capture-fault-%:
	@mkdir -p $(UNIT_SPI)/$*
	cp rtl/spi_slave.sv $(UNIT_SPI)/$*/spi_slave.sv
	patch --quiet --forward --batch --no-backup-if-mismatch --reject-file=- $(UNIT_SPI)/$*/spi_slave.sv $(UNIT_SPI_PATCH_$*)
	@rm -rf $(UNIT_SPI)/$*/run
	@if $(MAKE) --no-print-directory spi-capture-run UNIT_SPI_CASE=$(UNIT_SPI)/$*/run UNIT_SPI_SOURCE=$(UNIT_SPI)/$*/spi_slave.sv \
	  > $(UNIT_SPI)/$*/make.log 2>&1; then \
	  cat $(UNIT_SPI)/$*/make.log; echo "spi-capture passed fault $*"; exit 1; \
	fi
	@test -x $(UNIT_SPI)/$*/run/obj/spi_slave_tb || { cat $(UNIT_SPI)/$*/make.log; echo "spi-capture-fails: the bench of fault $* did not build"; exit 1; }
	@grep -E "^(FAIL clock delay 0\.25 |clock delay|SPI CAPTURE)" $(UNIT_SPI)/$*/make.log
	@grep -qE "^clock delay 0.00 ns: [0-9]+ frames right" $(UNIT_SPI)/$*/make.log \
	  && ! grep -qE "^clock delay 0\.[1-9][0-9] ns: [0-9]+ frames right|^clock delay [1-9]\.[0-9]+ ns: [0-9]+ frames right" $(UNIT_SPI)/$*/make.log \
	  $(foreach kind,$(UNIT_SPI_EXPECT_$*),&& grep -qE "^FAIL clock delay 0\.25 ns, .*: $(UNIT_SPI_FAILURE_$(kind))" $(UNIT_SPI)/$*/make.log) \
	  || { echo "spi-capture-fails: fault $* did not fail as expected ($(UNIT_SPI_EXPECT_$*))"; exit 1; }
	@echo "spi-capture rejected fault $*, as it must"

spi-capture-fails:
	@for fault in $(UNIT_SPI_FAULTS); do $(MAKE) --no-print-directory spi-capture-fault-$$fault || exit 1; done
