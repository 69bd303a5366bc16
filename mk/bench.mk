# testbench vectors from the reference model, and the bench runs through sign-off

.PHONY: vectors bench bench-coverage

vectors:
	python3 model/make_cases.py tests/cases

bench:
	signoff run signoff/teal_arx.toml --only lock,design,bench -j 3 --out $(BUILD)/signoff_bench

bench-coverage:
	signoff run signoff/teal_arx.toml --only design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff_coverage
