# TESTBENCH
CASES_SEED ?= 1

.PHONY: cases bench mutants

cases:
	rm -f tests/cases/*.hex
	python3 model/gen_cases.py --out tests/cases --seed $(CASES_SEED)

bench:
	signoff run signoff/carbon_txe.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/carbon_txe.toml --only lock,design,bench,mutants --out build/signoff/mutants
