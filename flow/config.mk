export DESIGN_NAME = pdw
export DESIGN_NICKNAME = pdw
export PLATFORM = ihp-sg13g2

# SOURCES
PDW_FILE_LIST ?= rtl/files.f
export VERILOG_FILES = $(shell cat $(PDW_FILE_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc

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
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100
# test_mode selects the clocks in the flow SDC, where the stock metrics report never ends.
export SKIP_REPORT_METRICS = 1

# SCAN
export PDW_SCAN_CHAINS = 8
export PDW_SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters stay
# at 8 sinks. Buffers 400 um apart on the upper branches keep the register
# trees within the insertion budget, and the hook splits any net that the
# tree builder leaves over the limit.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
# Timing is repaired in the hook, after the SDC has been read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PDW_FLOW_SDC = constraints/flow.sdc

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
# The stock repair runs without a ratio margin, so the hook repairs instead.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Decap cells break the kit's M1.b rule, so the gaps get plain fill cells,
# placed before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = flow/finish.tcl
