include flow/settings.mk

LEVELS = txe_port carbon_txe
OPENROAD = openroad -threads $(THREADS) -exit -no_init
stage_env = LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: FORCE flow-ci flow-early $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) global-$(level) place-$(level) scan-$(level) cts-$(level) groute-$(level) route-$(level) eco-$(level) hold-$(level) final-$(level) early-$(level)) abstract-txe_port abstract-carbon_txe handoff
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

build/$(1)/stamps/scan.sha: build/$(1)/4_place.odb FORCE
	$$(call stamp,build/$(1)/4_place.odb flow/scan_stitch.py,)

build/$(1)/4_2_scan.odb: build/$(1)/stamps/scan.sha
	$$(call stage_env,$(1)) openroad -python -exit -no_init flow/scan_stitch.py build/$(1)/4_place.odb $$@ > build/$(1)/4_2_scan.log 2>&1 || { tail -n 20 build/$(1)/4_2_scan.log; exit 1; }
	@tail -n 30 build/$(1)/4_2_scan.log | grep '^scan_stitch' || true

build/$(1)/stamps/cts.sha: build/$(1)/4_2_scan.odb $(3) FORCE
	$$(call stamp,build/$(1)/4_2_scan.odb $(3) flow/cts.tcl flow/clock_tree.tcl $(5) constraints/$(1).func.sdc $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/5_cts.odb: build/$(1)/stamps/cts.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/5_cts.log flow/cts.tcl

build/$(1)/stamps/groute.sha: build/$(1)/5_cts.odb $(3) FORCE
	$$(call stamp,build/$(1)/5_cts.odb $(3) flow/global_route.tcl constraints/$(1).func.sdc $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)))

build/$(1)/6_1_groute.odb: build/$(1)/stamps/groute.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/6_1_groute.log flow/global_route.tcl

build/$(1)/stamps/droute.sha: build/$(1)/6_1_groute.odb FORCE
	$$(call stamp,build/$(1)/6_1_groute.odb flow/detail_route.tcl,THREADS=$$(THREADS) ROUTE_ROUNDS=$$(ROUTE_ROUNDS_$(1)))

build/$(1)/6_2_route.odb: build/$(1)/stamps/droute.sha
	$$(call stage_env,$(1)) ROUTE_ROUNDS=$$(ROUTE_ROUNDS_$(1)) $$(OPENROAD) -log build/$(1)/6_2_route.log flow/detail_route.tcl

build/$(1)/stamps/eco.sha: build/$(1)/6_2_route.odb FORCE
	$$(call stamp,build/$(1)/6_2_route.odb $(3) flow/eco.tcl flow/eco_swaps.tcl flow/extract.tcl constraints/$(1).func.sdc $$(SLOW_LIB_FILES) $$(FAST_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)) ECO_REPAIR=$$(filter $(1),$$(ECO_LEVELS)))

build/$(1)/6_3_eco.odb: build/$(1)/stamps/eco.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/6_3_eco.log flow/eco.tcl

build/$(1)/stamps/hold.sha: build/$(1)/6_3_eco.odb FORCE
	$$(call stamp,build/$(1)/6_3_eco.odb $(3) flow/eco_hold.tcl flow/extract.tcl constraints/$(1).func.sdc $$(SLOW_LIB_FILES) $$(TYPICAL_LIB_FILES) $$(FAST_LIB_FILES),$$(call settings_of,$$(PNR_SETTINGS)) THREADS=$$(THREADS) ROUTE_ROUNDS=$$(ROUTE_ROUNDS_$(1)) HOLD_ECO=$$(filter $(1),$$(HOLD_ECO_LEVELS)))

build/$(1)/6_4_hold.odb: build/$(1)/stamps/hold.sha
	$$(call stage_env,$(1)) ROUTE_ROUNDS=$$(ROUTE_ROUNDS_$(1)) $$(OPENROAD) -log build/$(1)/6_4_hold.log flow/eco_hold.tcl

build/$(1)/stamps/finish.sha: build/$(1)/6_4_hold.odb FORCE
	$$(call stamp,build/$(1)/6_4_hold.odb flow/finish.tcl,)

build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/7_final.v &: build/$(1)/stamps/finish.sha
	$$(call stage_env,$(1)) $$(OPENROAD) -log build/$(1)/7_finish.log flow/finish.tcl

# The technology file lists its LEF paths relative to the DEF's folder.
build/$(1)/klayout.lyt: $$(PLATFORM_DIR)/KLayout/asap7.lyt $(2)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(TECH_LEF) $$(SC_LEF_FILES) $$(MACRO_LEF_FILES) $(2) --reference-dir build/$(1)

# SRAM macros have no layout in the kit, so their cells stay empty in the stream.
build/$(1)/7_final.gds: build/$(1)/7_final.def build/$(1)/klayout.lyt $(4)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/7_final.def \
	  -rd in_files="$$(CELL_GDS_FILES) $(4)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/7_stream.log 2>&1 || { tail -n 20 build/$(1)/7_stream.log; rm -f $$@; exit 1; }

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
global-$(1): build/$(1)/4_1_global.odb
place-$(1): build/$(1)/4_place.odb
scan-$(1): build/$(1)/4_2_scan.odb
cts-$(1): build/$(1)/5_cts.odb
groute-$(1): build/$(1)/6_1_groute.odb
route-$(1): build/$(1)/6_2_route.odb
eco-$(1): build/$(1)/6_3_eco.odb
hold-$(1): build/$(1)/6_4_hold.odb
final-$(1): build/$(1)/7_final.odb build/$(1)/7_final.gds

early-$(1): build/$(1)/1_synth.v
	signoff run signoff/$(1).toml --early build/$(1)/1_synth.v --out build/signoff/$(1).early
endef

# The top's flow reads the abstract of the final partition (LEF for the floorplan, Liberty for
# timing), the same views that hand-off and sign-off read, and takes the partition's power for its IR
# estimate from the partition's placement report. Views of the clock stage let the top start earlier,
# but sign-off's macros check found their LEF 11 items away from the final one (record R14).
PARTITION_VIEWS = build/txe_port
export PARTITION_VIEWS
PARTITION_LEF = build/txe_port/txe_port.lef
PARTITION_LIBS = build/txe_port/txe_port_SS.lib build/txe_port/txe_port_TT.lib build/txe_port/txe_port_FF.lib
VIEW_LEF = $(PARTITION_LEF)
VIEW_LIBS = $(PARTITION_LIBS)
PARTITION_REPORT = build/txe_port/reports/4_place.rpt
PARTITION_GDS = build/txe_port/7_final.gds

$(eval $(call level_rules,txe_port))
$(eval $(call level_rules,carbon_txe,$(VIEW_LEF),$(VIEW_LIBS) $(PARTITION_REPORT),$(PARTITION_GDS),flow/cts_top.tcl doc/clocking.rst))

$(PARTITION_REPORT): build/txe_port/4_place.odb ;

# PARTITION ABSTRACT
# The script writes the LEF, then one timing view a corner, each in a session of its own.
build/txe_port/stamps/abstract.sha: build/txe_port/7_final.odb FORCE
	$(call stamp,build/txe_port/7_final.odb flow/abstract.tcl constraints/txe_port.func.sdc $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(call settings_of,$(PNR_SETTINGS)))

$(PARTITION_LEF) $(PARTITION_LIBS) &: build/txe_port/stamps/abstract.sha
	$(call stage_env,txe_port) $(OPENROAD) -log build/txe_port/5_abstract.log flow/abstract.tcl

abstract-txe_port: $(PARTITION_LEF) $(PARTITION_LIBS)

# TOP VIEWS
TOP_LEF = build/carbon_txe/carbon_txe.lef
TOP_LIBS = build/carbon_txe/carbon_txe_SS.lib build/carbon_txe/carbon_txe_TT.lib build/carbon_txe/carbon_txe_FF.lib

build/carbon_txe/stamps/abstract.sha: build/carbon_txe/7_final.odb $(PARTITION_LIBS) FORCE
	$(call stamp,build/carbon_txe/7_final.odb $(PARTITION_LIBS) flow/abstract.tcl constraints/carbon_txe.func.sdc $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES),$(call settings_of,$(PNR_SETTINGS)))

$(TOP_LEF) $(TOP_LIBS) &: build/carbon_txe/stamps/abstract.sha
	$(call stage_env,carbon_txe) $(OPENROAD) -log build/carbon_txe/8_abstract.log flow/abstract.tcl

abstract-carbon_txe: $(TOP_LEF) $(TOP_LIBS)

# HAND-OFF
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes of each level.
HANDOFF = build/handoff
handoff_files = build/$(1)/7_final.gds build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib build/$(1)/$(1)_TT.lib \
  build/$(1)/$(1)_FF.lib build/$(1)/7_final.v build/$(1)/$(1).spef constraints/$(1).func.sdc constraints/$(1).shift.sdc

handoff: $(call handoff_files,txe_port) $(call handoff_files,carbon_txe) doc/clocking.rst
	@mkdir -p $(HANDOFF)/txe_port $(HANDOFF)/carbon_txe
	cp $(call handoff_files,txe_port) $(HANDOFF)/txe_port/
	cp $(call handoff_files,carbon_txe) doc/clocking.rst $(HANDOFF)/carbon_txe/
	@ls -l $(HANDOFF)/*

build/txe_port/txe_port.spef: $(PARTITION_LEF) ;
build/carbon_txe/carbon_txe.spef: $(TOP_LEF) ;

# CHECKS
# CI places the partition and holds it to its constraints and taps. Every level's netlist is held
# to its constraints by the early sign-off run.
flow-ci: build/txe_port/4_1_global.odb
	signoff run signoff/txe_port.toml --early build/txe_port/4_1_global.odb --out build/signoff/txe_port.placed

flow-early: $(foreach level,$(LEVELS),early-$(level))
