# testbench vectors from the reference model, and the bench runs through sign-off

.PHONY: vectors bench bench-coverage

vectors:
	python3 model/make_cases.py tests/cases

bench:
	signoff run signoff/teal_arx.toml --only lock,design,bench -j 3 --out $(BUILD)/signoff_bench

bench-coverage:
	signoff run signoff/teal_arx.toml --only design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff_coverage

# Runs of known misses are kept out of sign-off's twelve. The bench is built as sign-off builds it,
# and a run passes only with a last line of BENCH PASS within the time limit.
BENCH_MISSES := $(BUILD)/bench_misses
BENCH_MISS_TESTS ?= tsstep
BENCH_MISS_SECONDS ?= 300
BENCH_MISS_JOBS ?= 2

# The kit's pad models drive their pad pins, which Verilator refuses on the chip's input ports, so
# the kit cells of the RTL are modelled here as sign-off models them.
define BENCH_CELL_MODELS
`timescale 1ns/1ps
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
endef
export BENCH_CELL_MODELS

.PHONY: bench-misses

$(BENCH_MISSES)/obj/bench: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh)
	@command -v verilator > /dev/null || { echo "bench-misses: verilator not found"; echo "bench-misses: FAIL"; exit 1; }
	@mkdir -p $(BENCH_MISSES)
	@printf '%s\n' "$$BENCH_CELL_MODELS" > $(BENCH_MISSES)/cell_models.sv
	@test -n "$(SRAM_MODELS)" || { echo "bench-misses: no SRAM models named"; exit 1; }
	@for model in $(SRAM_MODELS); do test -f $$model || { echo "bench-misses: no model $$model"; exit 1; }; done
	@bench_top=$$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])") && \
	rtl=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") && \
	bench=$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") && \
	echo "bench-misses: verilating $$bench_top" && \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_MISSES)/obj --cc --main --exe --prefix Vbench \
	  --top-module $$bench_top -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Itb -Irtl -I. $(SRAM_MODELS) $(BENCH_MISSES)/cell_models.sv $$rtl $$bench > $(BENCH_MISSES)/build.log 2>&1 \
	  || { tail -20 $(BENCH_MISSES)/build.log; echo "bench-misses: FAIL, verilator stopped"; exit 1; }
	@$(MAKE) -s -C $(BENCH_MISSES)/obj -f Vbench.mk -j $(BENCH_MISS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_MISSES)/compile.log 2>&1 || { tail -20 $(BENCH_MISSES)/compile.log; echo "bench-misses: FAIL, compile stopped"; exit 1; }
	@test -x $@

bench-misses: $(BENCH_MISSES)/obj/bench
	@command -v verilator > /dev/null || { echo "bench-misses: verilator not found"; echo "bench-misses: FAIL"; exit 1; }
	@period=$$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])"); status=0; \
	for test in $(BENCH_MISS_TESTS); do \
	  log=$(BENCH_MISSES)/run.test=$$test.log; start=$$(date +%s); \
	  timeout $(BENCH_MISS_SECONDS) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	    $(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$$period > $$log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	  if [ $$code -eq 124 ]; then verdict="FAIL, no end within $(BENCH_MISS_SECONDS) s"; \
	  elif [ $$code -ne 0 ]; then verdict="FAIL, exit code $$code"; \
	  elif grep -q -e "BENCH FAIL" -e "^%Error" -e "Assertion failed" $$log; then verdict="FAIL"; \
	  elif [ "$$last" != "BENCH PASS" ]; then verdict="FAIL, last line: $$last"; \
	  else verdict="PASS"; fi; \
	  grep -E "^[0-9]+ ns \[$$test\] ($$test|.*: accepted)" $$log || true; \
	  if [ "$$verdict" != "PASS" ]; then grep -m 8 -E "^ERROR|BENCH FAIL" $$log; status=1; fi; \
	  echo "bench-misses: test=$$test $$verdict ($$seconds s, $$log)"; \
	done; exit $$status
