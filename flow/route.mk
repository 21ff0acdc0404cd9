# Settings of the clock tree, routing and finishing, included by flow/config.mk.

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
# Antennas are repaired on the detailed route's real wires, not on the global
# route: with the kept overflow, the incremental global route after the diodes
# did not end (runs record, floorplan for global routing).
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Decap cells break the kit's M1.b rule, so the gaps get plain fill cells,
# placed before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = flow/detail_route.tcl
# The stock repair after detailed routing cannot place diodes between the fill
# cells, so the hook takes the fill out around each round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = flow/post_detail_route.tcl
export PDW_ANTENNA_ROUNDS = 3

# FINISHING
export POST_FINAL_REPORT_TCL = flow/finish.tcl
