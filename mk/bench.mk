# testbench vectors from the reference model, and the bench runs through sign-off

.PHONY: vectors bench

vectors:
	python3 model/make_cases.py tests/cases

bench:
	signoff run signoff/teal_arx.toml --only lock,design,bench -j 2 --out $(BUILD)/signoff_bench
