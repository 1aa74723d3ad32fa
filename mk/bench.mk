# TESTBENCH
CASES_SEED ?= 1

.PHONY: cases bench coverage mutants function

cases:
	rm -f tests/cases/*.hex
	python3 model/gen_cases.py --out tests/cases --seed $(CASES_SEED)

bench:
	signoff run signoff/carbon_txe.toml --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run signoff/carbon_txe.toml --only lock,design,bench,coverage --out build/signoff/coverage

mutants:
	signoff run signoff/carbon_txe.toml --only lock,design,bench,mutants --out build/signoff/mutants

# CI runs the bench once for coverage and the mutant draw together.
function:
	signoff run signoff/carbon_txe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
