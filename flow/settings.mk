# COMMON
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram7_256x256 fakeregfile_128x64

vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

# The macros ship one typical view, which every corner reads with a 10% derate.
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef

# Cells without a scan twin, latches, negative-edge flops, and the platform's small and slow sizes.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# SYNTHESIS
# Flops and ties come from the first flavour. Mapping sees each flavour's area scaled by its
# weight, so that ABC keeps RVT off the critical paths and reaches for SLVT only to meet the target.
SYNTH_VT = LVT RVT SLVT
SYNTH_VT_WEIGHT = LVT=1.15 RVT=1.0 SLVT=1.5
SYNTH_LIB_FILES = $(call cell_libs,$(SYNTH_VT),SS)
SYNTH_DELAY_PS = 760
SYNTH_DRIVER_CELL = BUFx2_ASAP7_75t_$(call vt_tag,$(firstword $(SYNTH_VT)))
SYNTH_LOAD_FF = 3.9
SYNTH_SLVT_MAX_PERCENT = 35

# PLACE AND ROUTE
# Wider partitions overload M2 and M4, the only horizontal layers, once the clock tree and its
# hold buffers are in (run records Partition outline and Partition routing). A square partition
# balances the two directions, at the cost of the top's outline.
PARTITION_ASPECT = 1.0
# Global placement packs to the mean density plus this margin. The clock tree and hold repair
# add about a quarter to the wiring afterwards, which the placer cannot see, so the partition's
# cells are spread closer to the mean than the top's (margin 0.10 there).
PARTITION_DENSITY_MARGIN = 0.05
PNR_VT = $(SYNTH_VT)
SLOW_LIB_FILES = $(call cell_libs,$(PNR_VT),SS) $(MACRO_LIB_FILES)
FAST_LIB_FILES = $(call cell_libs,$(PNR_VT),FF) $(MACRO_LIB_FILES)
TYPICAL_LIB_FILES = $(call cell_libs,$(PNR_VT),TT) $(MACRO_LIB_FILES)
CELL_GDS_FILES = $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
SC_LEF_FILES = $(foreach vt,$(PNR_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# ROUTING
# The router stops after round ROUTE_ROUNDS_LEVEL, counted from 0, clean or not, and the later
# stages run on what it leaves. Every violation left is reported by the stage and listed. With the
# line table's one-hot reads the partition's route did not converge within the router's 64 rounds
# (run record Partition routing). With indexed reads it reached one marker by round 13 and kept that
# short through round 15 (run F11), and the full 64 rounds cleared it at round 16 (run F12). Both
# levels now get the router's full 64 rounds, since a route stopped early leaves faults of the
# kit's layout rules in the GDS (run record Layout rules over the whole die). The router ends at the
# first clean round, so rounds after that cost nothing.
ROUTE_ROUNDS_txe_port = 63
ROUTE_ROUNDS_carbon_txe = 63

# ECO
# Levels whose ECO stage repairs setup, slew and hold on extracted parasitics. The repair only
# swaps cells between the kit's threshold flavours, which keeps every wire, so the route needs no
# new round. Repairs that resized or added cells were routed again among the kept wires, and that
# route never came clean: on the partition it stayed above 8,000 markers after four rounds with
# 228 changed nets (runs E3, TE1 and E4 to E7).
ECO_LEVELS = txe_port carbon_txe

# Levels whose hold stage (flow/eco_hold.tcl) puts delay buffers in front of the endpoints that
# swaps could not mend, and routes the changed nets again on the routed database. On the
# partition's route of run F8, 158 buffers left 2,510 markers after five rounds, and the router
# stopped four times with DRT-1231 on a scan enable pin beside a new buffer (run E15). The stage
# now routes the buffers' neighbours again too, which has not run, and is off.
HOLD_ECO_LEVELS =

# STAGE ENVIRONMENT
SYNTH_SETTINGS = SYNTH_VT SYNTH_VT_WEIGHT SYNTH_DELAY_PS SYNTH_DRIVER_CELL SYNTH_LOAD_FF SYNTH_SLVT_MAX_PERCENT DONT_USE_CELLS
PNR_SETTINGS = PNR_VT DONT_USE_CELLS PARTITION_ASPECT PARTITION_DENSITY_MARGIN
export THREADS PLATFORM_DIR DONT_USE_CELLS
export SYNTH_VT SYNTH_VT_WEIGHT SYNTH_LIB_FILES SYNTH_DELAY_PS SYNTH_DRIVER_CELL SYNTH_LOAD_FF SYNTH_SLVT_MAX_PERCENT
export ECO_LEVELS HOLD_ECO_LEVELS PARTITION_ASPECT PARTITION_DENSITY_MARGIN PNR_VT CELL_GDS_FILES SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SC_LEF_FILES MACRO_LIB_FILES MACRO_LEF_FILES TECH_LEF
