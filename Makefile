SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
export THREADS

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-check

help:
	@echo "make ci        checks run on every landing (bench, placed partition, early sign-off, floorplan targets)"
	@echo "make model     protocol models (rumur)"
	@echo "make bench     sign-off lock, design and bench groups"
	@echo "make mutants   the same with the mutant draw"
	@echo "make coverage  the same with line and branch coverage"
	@echo "make place-txe_port place-carbon_txe   flow to placement"

ci: function flow-ci flow-early ci-check

ci-check: build/txe_port/4_1_global.odb
	python3 scripts/check_floorplan.py --level txe_port --odb build/txe_port/4_1_global.odb
	python3 scripts/check_floorplan.py --level txe_port --odb build/txe_port/4_1_global.odb --bad-case tests/cases/floorplan_bad.tcl
