# PROJECT CHECKS
# Each target runs its script on the level's final files and then on the script's own bad case,
# which must fail. Inputs are variables, so a run can point a check at other databases.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS = txe_port carbon_txe

.PHONY: checks power-sources check-power-sources check-reset check-reset-edge check-flat-timing check-clocks check-scan $(foreach level,$(CHECK_LEVELS),check-utilization-$(level) check-cells-$(level) check-metal-gaps-$(level))

checks: check-reset check-reset-edge check-flat-timing check-clocks check-scan check-power-sources $(foreach level,$(CHECK_LEVELS),check-utilization-$(level) check-cells-$(level) check-metal-gaps-$(level))

# FOUR-STATE RESET
# Icarus rejects a few SystemVerilog constructs of the version table and send units, so those modules
# are simulated from yosys's plain Verilog of them. The script lists the rejected lines on every run.
RESET_XCHECK_FLAGS ?= --translate
RESET_BAD_CASE ?= rtl/txe_issue.sv:link_filled

check-reset:
	python3 scripts/reset_xcheck.py $(RESET_XCHECK_FLAGS) --work $(CHECKS_DIR)/reset
	python3 scripts/reset_xcheck.py $(RESET_XCHECK_FLAGS) --work $(CHECKS_DIR)/reset_bad --bad-case $(RESET_BAD_CASE)

# RESET ASSERTION EDGES
# Verilator builds tests/reset_edge_tb.sv on the design and again with the bad case's synchronizer in
# place of rtl/txe_reset_sync.sv. Each build runs the drop sweep and the two forced splits, and every
# run of the bad case must fail. The clock gate's kit cell is taken from the platform, with its timing
# check's delayed inputs tied to the pins.
RESET_EDGE_DIR = $(CHECKS_DIR)/reset_edge
RESET_EDGE_BAD_CASE ?= tests/cases/txe_reset_sync_async.sv
RESET_EDGE_RUNS = none flush framer
KIT_SEQ_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
reset_edge_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j $(CHECK_THREADS) --top-module reset_edge_tb -o reset_edge \
  --Mdir $(RESET_EDGE_DIR)/$(1) $(RESET_EDGE_DIR)/kit_cells.v rtl/models/*.sv $(2) tests/reset_edge_tb.sv \
  > $(RESET_EDGE_DIR)/$(1).log 2>&1 || { tail -n 20 $(RESET_EDGE_DIR)/$(1).log; exit 1; }

check-reset-edge:
	@mkdir -p $(RESET_EDGE_DIR)
	{ sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' $(KIT_SEQ_CELLS); \
	  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $(KIT_SEQ_CELLS) | sed 's/delayed_//g'; } > $(RESET_EDGE_DIR)/kit_cells.v
	grep -q '^module ICGx1_ASAP7_75t_R ' $(RESET_EDGE_DIR)/kit_cells.v
	$(call reset_edge_build,design,$(call design_files,designs/carbon_txe.json))
	$(call reset_edge_build,bad_case,$(patsubst rtl/txe_reset_sync.sv,$(RESET_EDGE_BAD_CASE),$(call design_files,designs/carbon_txe.json)))
	status=0; \
	for run in $(RESET_EDGE_RUNS); do \
	  $(RESET_EDGE_DIR)/design/reset_edge +split=$$run > $(RESET_EDGE_DIR)/design_$$run.log 2>&1; \
	  grep '^reset_edge:' $(RESET_EDGE_DIR)/design_$$run.log; \
	  grep -q '^reset_edge: RESULT pass' $(RESET_EDGE_DIR)/design_$$run.log || status=1; \
	done; \
	for run in $(RESET_EDGE_RUNS); do \
	  $(RESET_EDGE_DIR)/bad_case/reset_edge +split=$$run > $(RESET_EDGE_DIR)/bad_case_$$run.log 2>&1; \
	  grep '^reset_edge: RESULT' $(RESET_EDGE_DIR)/bad_case_$$run.log; \
	  grep -q '^reset_edge: RESULT fail' $(RESET_EDGE_DIR)/bad_case_$$run.log || { echo "reset_edge: the bad case's $$run run did not fail"; status=1; }; \
	done; \
	exit $$status

# UTILIZATION AND CELL MIX
# FINAL_ODB_LEVEL names the routed database, FLOORPLAN_ODB_LEVEL the floorplan.
HOLD_PATTERN ?= hold* eco_hold_*

define check_rules
FLOORPLAN_ODB_$(1) ?= build/$(1)/2_floorplan.odb
FINAL_ODB_$(1) ?= build/$(1)/7_final.odb

check-utilization-$(1):
	python3 scripts/utilization.py --level $(1) --floorplan $$(FLOORPLAN_ODB_$(1)) --final $$(FINAL_ODB_$(1))
	python3 scripts/utilization.py --level $(1) --floorplan $$(FLOORPLAN_ODB_$(1)) --final $$(FINAL_ODB_$(1)) \
	  --bad-case --work $(CHECKS_DIR)/utilization_$(1)

# Sign-off's drc check reads a sample of windows on a large die, and its deck drops markers at short
# edges, so every gap, width and bend of the routing layers is measured over the whole die here.
check-metal-gaps-$(1): build/$(1)/7_final.gds
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 scripts/metal_gaps.py --gds $$< --report $(CHECKS_DIR)/metal_gaps_$(1).txt --threads $(CHECK_THREADS) || status=1; \
	! python3 scripts/metal_gaps.py --gds $$< --report $(CHECKS_DIR)/metal_gaps_$(1)_bad.txt --threads $(CHECK_THREADS) \
	  --bad-case --work $(CHECKS_DIR)/metal_gaps_$(1)_bad || status=1; \
	exit $$$$status

check-cells-$(1):
	python3 scripts/cell_mix.py --level $(1) --odb $$(FINAL_ODB_$(1)) --hold-pattern '$$(HOLD_PATTERN)'
	python3 scripts/cell_mix.py --level $(1) --odb $$(FINAL_ODB_$(1)) --hold-pattern '$$(HOLD_PATTERN)' \
	  --bad-case --work $(CHECKS_DIR)/cells_$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

# FLAT TIMING
# One sta session a mode and corner. {corner} in a SPEF name becomes SS or FF. The bad case times
# one session, which is enough to show a setup miss.
FLAT_TOP_NETLIST ?= build/carbon_txe/7_final.v
FLAT_PARTITION_NETLIST ?= build/txe_port/7_final.v
FLAT_TOP_SPEF ?= build/carbon_txe/carbon_txe.spef
FLAT_PARTITION_SPEF ?= build/txe_port/txe_port.spef
flat_timing = python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
  --top-spef '$(FLAT_TOP_SPEF)' --partition-spef '$(FLAT_PARTITION_SPEF)' \
  --slow-libs '$(SLOW_LIB_FILES)' --fast-libs '$(FAST_LIB_FILES)' --threads $(CHECK_THREADS)

check-flat-timing:
	status=0; \
	$(flat_timing) --work $(CHECKS_DIR)/flat_timing || status=1; \
	$(flat_timing) --work $(CHECKS_DIR)/flat_timing_bad --bad-case --modes func --corners SS || status=1; \
	exit $$status

# CLOCK TREES
# The partition's own figures go to a file that the top's flat measurement reads.
CLOCK_SPEF_txe_port ?= build/txe_port/txe_port.spef
CLOCK_SPEF_carbon_txe ?= build/carbon_txe/carbon_txe.spef

# The partition's figures are written even when it misses, and the top is measured after a miss too.
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 scripts/clock_check.py --level txe_port --odb $(FINAL_ODB_txe_port) --spef $(CLOCK_SPEF_txe_port) \
	  --write $(CHECKS_DIR)/clock_txe_port.json || status=1; \
	python3 scripts/clock_check.py --level carbon_txe --odb $(FINAL_ODB_carbon_txe) --spef $(CLOCK_SPEF_carbon_txe) \
	  --partition $(CHECKS_DIR)/clock_txe_port.json || status=1; \
	! python3 scripts/clock_check.py --level carbon_txe --odb $(FINAL_ODB_carbon_txe) --spef $(CLOCK_SPEF_carbon_txe) \
	  --partition $(CHECKS_DIR)/clock_txe_port.json --bad-case || status=1; \
	exit $$status

# SCAN SHIFT
# Every chain of each level is flushed at 100 MHz from the final netlist, the top through the
# partitions' own netlist. The chain listings come from the clock tree stage, which deals the chains
# again along the tree.
check-scan:
	status=0; \
	python3 scripts/scan_flush.py --netlist build/txe_port/7_final.v --chains build/txe_port/5_cts.chains.txt \
	  --work $(CHECKS_DIR)/scan_txe_port || status=1; \
	python3 scripts/scan_flush.py --netlist build/carbon_txe/7_final.v --chains build/carbon_txe/5_cts.chains.txt \
	  --partition-netlist build/txe_port/7_final.v --partition-chains build/txe_port/5_cts.chains.txt \
	  --work $(CHECKS_DIR)/scan_carbon_txe || status=1; \
	! python3 scripts/scan_flush.py --netlist build/txe_port/7_final.v --chains build/txe_port/5_cts.chains.txt \
	  --work $(CHECKS_DIR)/scan_txe_port_bad --break 1 || status=1; \
	exit $$status

# POWER SOURCES
# The top's IR feed points in its sign-off configuration come from its power grid.
power-sources: build/carbon_txe/3_pdn.odb
	python3 scripts/power_sources.py --odb $< --toml signoff/carbon_txe.toml

check-power-sources: build/carbon_txe/3_pdn.odb
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_sources.py --check --odb $< --toml signoff/carbon_txe.toml
	! python3 scripts/power_sources.py --check --odb $< --toml signoff/carbon_txe.toml --bad-case $(CHECKS_DIR)/power_sources_bad.toml
