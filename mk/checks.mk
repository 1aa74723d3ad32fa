# PROJECT CHECKS
# Each target runs its script on the level's final files and then on the script's own bad case,
# which must fail. Inputs are variables, so a run can point a check at other databases.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS = txe_port carbon_txe

.PHONY: checks power-sources check-power-sources check-reset check-flat-timing check-clocks check-scan $(foreach level,$(CHECK_LEVELS),check-utilization-$(level) check-cells-$(level))

checks: check-reset check-flat-timing check-clocks check-scan check-power-sources $(foreach level,$(CHECK_LEVELS),check-utilization-$(level) check-cells-$(level))

# FOUR-STATE RESET
# Icarus rejects a few SystemVerilog constructs of the version table and send units, so those modules
# are simulated from yosys's plain Verilog of them. The script lists the rejected lines on every run.
RESET_XCHECK_FLAGS ?= --translate
RESET_BAD_CASE ?= rtl/txe_issue.sv:link_filled

check-reset:
	python3 scripts/reset_xcheck.py $(RESET_XCHECK_FLAGS) --work $(CHECKS_DIR)/reset
	python3 scripts/reset_xcheck.py $(RESET_XCHECK_FLAGS) --work $(CHECKS_DIR)/reset_bad --bad-case $(RESET_BAD_CASE)

# UTILIZATION AND CELL MIX
# FINAL_ODB_LEVEL names the routed database, FLOORPLAN_ODB_LEVEL the floorplan.
HOLD_PATTERN ?= hold*

define check_rules
FLOORPLAN_ODB_$(1) ?= build/$(1)/2_floorplan.odb
FINAL_ODB_$(1) ?= build/$(1)/7_final.odb

check-utilization-$(1):
	python3 scripts/utilization.py --level $(1) --floorplan $$(FLOORPLAN_ODB_$(1)) --final $$(FINAL_ODB_$(1))
	python3 scripts/utilization.py --level $(1) --floorplan $$(FLOORPLAN_ODB_$(1)) --final $$(FINAL_ODB_$(1)) \
	  --bad-case --work $(CHECKS_DIR)/utilization_$(1)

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
