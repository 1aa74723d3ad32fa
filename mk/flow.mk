include flow/settings.mk

LEVELS = txe_port carbon_txe
OPENROAD = openroad -threads $(THREADS) -exit -no_init
stage_env = LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: FORCE flow-ci flow-early $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) global-$(level) place-$(level) early-$(level)) abstract-txe_port
.DELETE_ON_ERROR:

# CONTENT STAMPS
# Each stage depends on a hash of its input files and settings. The hash file is rewritten only when
# the hash changes, so a new date on an unchanged input starts nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ printf '%s\n' '$(2)'; cat $@.files; } | sha256sum > $@.next
	@rm -f $@.files
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "stamp: $(@F) changed"; fi
endef

settings_of = $(foreach name,$(1),$(name)=$($(name)))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# STAGES
define level_rules
build/$(1)/stamps/synth.sha: FORCE
	$$(call stamp,designs/$(1).json $$(call design_files,designs/$(1).json) flow/synth.tcl $$(SYNTH_LIB_FILES) $$(MACRO_LIB_FILES),$$(call settings_of,$$(SYNTH_SETTINGS)))

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha
	@mkdir -p build/$(1)
	$$(call stage_env,$(1)) yosys -q -l build/$(1)/1_synth.log -c flow/synth.tcl
	@tail -n 13 build/$(1)/1_synth_stat.txt

build/$(1)/stamps/floorplan.sha: build/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,build/$(1)/1_synth.v $(2) flow/floorplan.tcl flow/floorplan.py flow/scan_swap.py $$(TECH_LEF) $$(SC_LEF_FILES) $$(MACRO_LEF_FILES),$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/2_floorplan.log flow/floorplan.tcl

build/$(1)/stamps/pdn.sha: build/$(1)/2_floorplan.odb FORCE
	$$(call stamp,build/$(1)/2_floorplan.odb flow/pdn.tcl,$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/3_pdn.log flow/pdn.tcl

build/$(1)/stamps/global.sha: build/$(1)/3_pdn.odb $(3) FORCE
	$$(call stamp,build/$(1)/3_pdn.odb $(3) flow/global_place.tcl constraints/$(1).func.sdc $$(SLOW_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/4_1_global.odb: build/$(1)/stamps/global.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/4_1_global.log flow/global_place.tcl

build/$(1)/stamps/place.sha: build/$(1)/4_1_global.odb $(3) FORCE
	$$(call stamp,build/$(1)/4_1_global.odb $(3) flow/place.tcl constraints/$(1).func.sdc $$(SLOW_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/4_place.odb: build/$(1)/stamps/place.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/4_place.log flow/place.tcl

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
global-$(1): build/$(1)/4_1_global.odb
place-$(1): build/$(1)/4_place.odb

early-$(1): build/$(1)/1_synth.v
	signoff run signoff/$(1).toml --early build/$(1)/1_synth.v --out build/signoff/$(1).early
endef

# The top reads the partition through its abstract (LEF for the floorplan, Liberty for timing), and
# takes the partition's power for its IR estimate from the partition's placement report.
PARTITION_LEF = build/txe_port/txe_port.lef
PARTITION_LIBS = build/txe_port/txe_port_SS.lib build/txe_port/txe_port_TT.lib build/txe_port/txe_port_FF.lib
PARTITION_REPORT = build/txe_port/reports/4_place.rpt

$(eval $(call level_rules,txe_port))
$(eval $(call level_rules,carbon_txe,$(PARTITION_LEF),$(PARTITION_LIBS) $(PARTITION_REPORT)))

$(PARTITION_REPORT): build/txe_port/4_place.odb ;

# PARTITION ABSTRACT
# The script writes the LEF, then one timing view a corner, each in a session of its own.
build/txe_port/stamps/abstract.sha: build/txe_port/4_place.odb FORCE
	$(call stamp,build/txe_port/4_place.odb flow/abstract.tcl constraints/txe_port.func.sdc $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(call settings_of,$(PNR_SETTINGS)))

$(PARTITION_LEF) $(PARTITION_LIBS) &: build/txe_port/stamps/abstract.sha
	$(call stage_env,txe_port) $(OPENROAD) -log build/txe_port/5_abstract.log flow/abstract.tcl

abstract-txe_port: $(PARTITION_LEF) $(PARTITION_LIBS)

# CHECKS
# CI places the partition and holds it to its constraints and taps. Every level's netlist is held
# to its constraints by the early sign-off run.
flow-ci: build/txe_port/4_1_global.odb
	signoff run signoff/txe_port.toml --early build/txe_port/4_1_global.odb --out build/signoff/txe_port.placed

flow-early: $(foreach level,$(LEVELS),early-$(level))
