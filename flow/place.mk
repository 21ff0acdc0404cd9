# Settings of global and detailed placement, included by flow/config.mk.

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100
# test_mode selects the clocks in the flow SDC, where the stock metrics report never ends.
export SKIP_REPORT_METRICS = 1
