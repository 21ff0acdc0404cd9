export DESIGN_NAME = pdw
export DESIGN_NICKNAME = pdw
export PLATFORM = ihp-sg13g2

# SOURCES
PDW_FILE_LIST ?= rtl/files.f
export VERILOG_FILES = $(shell cat $(PDW_FILE_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc

# PARASITICS
# Layer and via RC fitted to sign-off's extraction of a routed run, per corner
# (scripts/calibrate_rc.py). The platform's values put 2 ohm on a via where the
# extraction has 20, and no corner scaling on the capacitance.
export LAYER_PARASITICS_FILE = flow/rc.tcl

# MEMORIES
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Setup is closed at the slow corner and hold at both, so every stage loads the two.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay on this kit and gave faster logic than the
# speed script. Flat synthesis keeps the register names of the RTL.
export ABC_AREA = 1
# Without -noabc the 40-bit adders came out as ripple chains of about 35
# gates, 7 ns after placement. With it, placed clk_pri WNS went from -2.0 to
# -1.2 ns on the same RTL (runs record, synthesis settings).
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 7273
export REMOVE_ABC_BUFFERS = 1
# The area script runs without its buffering step (flow/synth.tcl).
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SCAN
export PDW_SCAN_CHAINS = 8
export PDW_SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv

# LATER STAGES
# Placement and the stages after it keep their settings in files of their own,
# so that a change there reruns only the stages that read them (flow/flow.mk).
include flow/place.mk
include flow/route.mk
