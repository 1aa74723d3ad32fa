SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
export THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-function ci-check signoff

help:
	@echo "make ci        checks run on every landing (bench, placed partition, early sign-off, floorplan targets)"
	@echo "make model     protocol models (rumur)"
	@echo "make bench     sign-off lock, design and bench groups"
	@echo "make mutants   the same with the mutant draw"
	@echo "make coverage  the same with line and branch coverage"
	@echo "make final-txe_port final-carbon_txe   flow to the routed, filled database and GDS"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff   every level from the RTL to GDS, the sign-off command at each level, and the project's checks"

ci: ci-function flow-ci flow-early ci-check

# The mutant runs take every core, while the partition's global placement, the longest step,
# spends most of its time on one thread in its timing-driven steps. The draw therefore runs at a
# lower priority.
ci-function:
	nice -n 10 $(MAKE) function

ci-check: build/txe_port/4_1_global.odb
	python3 scripts/check_floorplan.py --level txe_port --odb build/txe_port/4_1_global.odb
	python3 scripts/check_floorplan.py --level txe_port --odb build/txe_port/4_1_global.odb --bad-case tests/cases/floorplan_bad.tcl

# SIGN-OFF
# The partition runs first, because the top's levels check reads the partition's own run. Every
# step runs even after a failure, and the target fails if any of them did.
signoff: final-txe_port abstract-txe_port final-carbon_txe abstract-carbon_txe
	status=0; \
	signoff run signoff/txe_port.toml || status=1; \
	signoff run signoff/carbon_txe.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
