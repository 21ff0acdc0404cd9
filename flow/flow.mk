FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/pdw/base
FLOW_CORES = 4
PDW_FILE_LIST ?= rtl/files.f

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) PDW_FILE_LIST=$(PDW_FILE_LIST)

# STAGE INPUTS
SYNTH_INPUTS = flow/config.mk flow/synth.tcl flow/rc.tcl $(PDW_FILE_LIST) $(shell cat $(PDW_FILE_LIST) 2>/dev/null) \
  constraints/flow.sdc $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/ties.tcl flow/pdn.tcl \
  flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/place.mk flow/pin_registers.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
CHECK_SDCS = constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
CHECK_INPUTS = flow/check_place.tcl $(CHECK_SDCS)

# A stage runs again when the content of its inputs changes, whatever their
# dates. Each stage keeps a hash of its inputs in a stamp file, which is
# rewritten only when the hash differs, and the hash of the stage before it is
# one of its inputs.
define stage_hash
	@mkdir -p $(FLOW_STAMPS)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place timing check-floorplan check-floorplan-cases check-input-nets check-input-nets-fault \
  route-probe FORCE
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/check.done

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/synth.hash $(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(FLOW_STAMPS)/check.hash: $(FLOW_STAMPS)/place.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/place.hash $(CHECK_INPUTS))

# STAGES
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

# The placed database must have every endpoint constrained, every constraint
# matching, legal macros and every supply pin connected. The four checks read
# the database side by side, and any one that fails stops the stage.
$(FLOW_STAMPS)/check.done: $(FLOW_STAMPS)/check.hash $(FLOW_STAMPS)/place.done
	status=0; pids=; \
	for sdc in $(CHECK_SDCS); do \
	  $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$(basename $$sdc .sdc) \
	    PDW_CHECK_SDC=$$sdc > /dev/null & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_LOGS)/3_check_*.log; exit 1; fi
	touch $@

# REPORTS AND CHECKS
REPORT_SDC ?= constraints/func.sdc
FLOORPLAN_CASES = tests/cases/floorplan_moved_macro.tcl tests/cases/floorplan_swapped_pins.tcl tests/cases/floorplan_wide_die.tcl

timing: $(FLOW_STAMPS)/check.done
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$(basename $(REPORT_SDC) .sdc) \
	  PDW_REPORT_SDC=$(REPORT_SDC)

check-floorplan: $(FLOW_STAMPS)/check.done
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan

# Each bad case must make the floorplan check itself fail, not the patch.
check-floorplan-cases: $(FLOW_STAMPS)/check.done
	for case in $(FLOORPLAN_CASES); do \
	  name=3_case_$$(basename $$case .tcl); \
	  if $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$$name PDW_FLOORPLAN_PATCH=$$case; then \
	    echo "$$case passed the floorplan check"; exit 1; \
	  fi; \
	  grep -q FLW-0951 $(FLOW_LOGS)/$$name.log || { echo "$$case stopped before the check"; exit 1; }; \
	done
	@echo "Every bad floorplan case was rejected."

# The net from each input pin to its buffer, on the placed database unless
# INPUT_NETS_DB names a later one.
INPUT_NETS_DB ?= $(FLOW_RESULTS)/3_place.odb
INPUT_NETS_CASE = tests/cases/input_buffer_far.tcl

check-input-nets: $(FLOW_STAMPS)/check.done
	$(ORFS) run RUN_SCRIPT=scripts/check_input_nets.tcl RUN_LOG_NAME_STEM=3_input_nets \
	  PDW_INPUT_NETS_DB=$(abspath $(INPUT_NETS_DB))

# A buffer moved away from its pin must make the check fail.
check-input-nets-fault: $(FLOW_STAMPS)/check.done
	if $(ORFS) run RUN_SCRIPT=scripts/check_input_nets.tcl RUN_LOG_NAME_STEM=3_input_nets_fault \
	  PDW_INPUT_NETS_DB=$(abspath $(INPUT_NETS_DB)) PDW_INPUT_NETS_PATCH=$(INPUT_NETS_CASE); then \
	  echo "$(INPUT_NETS_CASE) passed the input net check"; exit 1; fi
	grep -q FLW-1472 $(FLOW_LOGS)/3_input_nets_fault.log
	@echo "The far input buffer was found."

# Global routing of the placed design, as a first look at congestion.
route-probe: $(FLOW_STAMPS)/check.done
	$(ORFS) run RUN_SCRIPT=scripts/route_probe.tcl RUN_LOG_NAME_STEM=3_route_probe

# CLOCK TREE, ROUTING AND FINISHING
# These stages run on more threads than the ones before them, and detailed
# routing, which runs alone, on more again.
ROUTE_CORES = 8
DETAIL_ROUTE_CORES = 12
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ROUTE_CORES) PDW_FILE_LIST=$(PDW_FILE_LIST)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pdw/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pdw/base

CTS_INPUTS = flow/route.mk flow/cts.tcl flow/post_cts.tcl flow/global_route.tcl flow/timing_table.tcl
GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/post_global_route.tcl flow/timing_table.tcl
DETAIL_ROUTE_INPUTS = flow/detail_route.tcl flow/post_detail_route.tcl
ECO_INPUTS = flow/eco.mk flow/eco_extract.tcl flow/eco.tcl flow/eco_gated.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_report.tcl flow/global_route.tcl \
  flow/post_detail_route.tcl flow/timing_table.tcl
FINISH_INPUTS = flow/finish.tcl flow/timing_table.tcl

.PHONY: cts global-route route eco finish clock-report clock-report-grt worst-paths
cts: $(FLOW_STAMPS)/cts.done
global-route: $(FLOW_STAMPS)/global_route.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
finish: $(FLOW_STAMPS)/finish.done

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/check.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/check.hash $(CTS_INPUTS))

$(FLOW_STAMPS)/global_route.hash: $(FLOW_STAMPS)/cts.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/cts.hash $(GLOBAL_ROUTE_INPUTS))

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/global_route.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/global_route.hash $(DETAIL_ROUTE_INPUTS))

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/route.hash $(ECO_INPUTS))

$(FLOW_STAMPS)/finish.hash: $(FLOW_STAMPS)/eco.hash FORCE
	$(call stage_hash,$(FLOW_STAMPS)/eco.hash $(FINISH_INPUTS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/check.done
	$(ORFS_ROUTE) clean_cts
	$(ORFS_ROUTE) do-cts
	touch $@

# The global route is judged on its own before the long detailed route starts.
$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.hash $(FLOW_STAMPS)/cts.done
	$(ORFS_ROUTE) clean_route
	$(ORFS_ROUTE) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/global_route.done
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	$(ORFS_ROUTE) NUM_CORES=$(DETAIL_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing repair on the routed design, with parasitics extracted as sign-off
# extracts them: extraction, repair and global route, detailed route, and a
# second extraction for the report, each in a session of its own, for each
# round of flow/eco.mk. Finishing reads the last round's route as 5_route.odb.
# Each round keeps a hash of what it was made from: the content of the
# database and extraction of the round before it (of the routed design for the
# first extraction) and of the repair scripts. A round whose hash matches and
# whose outputs are all there is kept, so that more rounds in flow/eco.mk run
# only the new ones, and a round whose input files changed in any byte runs
# again.
include flow/eco.mk
ECO_RUN = $(ORFS_ROUTE) run
ECO_RESULTS = $(abspath $(FLOW_RESULTS))
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco.tcl flow/eco_gated.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_report.tcl flow/global_route.tcl \
  flow/post_detail_route.tcl flow/timing_table.tcl
ECO_KEPT = for suffix in .odb _after.spef _after_slow.spef _after_typ.spef _after_fast.spef; do \
	    test -f $(FLOW_RESULTS)/$$name$$suffix || exit 1; done; \
	  test "$$(cat $(FLOW_STAMPS)/$$name.hash 2>/dev/null)" = "$$key"
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_route.odb
	set -e; name=5_4_eco0; \
	key=$$(cat $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS) | sha256sum); \
	if ( $(ECO_KEPT) ); then echo "Repair: the extraction of the routed design is kept."; else \
	  rm -f $(FLOW_STAMPS)/5_4_eco*.hash $(FLOW_RESULTS)/5_4_eco*.odb $(FLOW_RESULTS)/5_4_eco*.spef; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco0_extract \
	    PDW_ECO_DB=$(ECO_RESULTS)/5_3_fillcell.odb PDW_ECO_SPEF=$(ECO_RESULTS)/5_4_eco0_after.spef; \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_4_eco0.odb; \
	  echo "$$key" > $(FLOW_STAMPS)/5_4_eco0.hash; \
	fi; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  before=5_4_eco$$((round - 1)); name=5_4_eco$$round; \
	  key=$$(cat $(FLOW_RESULTS)/$$before.odb $(FLOW_RESULTS)/$${before}_after.spef $(ECO_SCRIPTS) | sha256sum); \
	  if ( $(ECO_KEPT) ); then echo "Repair: round $$round is kept."; continue; fi; \
	  for later in $$(seq $$round 99); do rm -f $(FLOW_STAMPS)/5_4_eco$$later.hash; done; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$$name PDW_ECO_NAME=$$name \
	    PDW_ECO_IN=$$before.odb PDW_ECO_SPEF=$(ECO_RESULTS)/$${before}_after.spef; \
	  $(ECO_RUN) NUM_CORES=$(DETAIL_ROUTE_CORES) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=$${name}_route \
	    PDW_ECO_NAME=$$name; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=$${name}_extract \
	    PDW_ECO_DB=$(ECO_RESULTS)/$$name.odb PDW_ECO_SPEF=$(ECO_RESULTS)/$${name}_after.spef; \
	  $(ECO_RUN) RUN_SCRIPT=flow/eco_report.tcl RUN_LOG_NAME_STEM=$${name}_report PDW_ECO_NAME=$$name \
	    PDW_ECO_SPEF=$(ECO_RESULTS)/$${name}_after.spef; \
	  echo "$$key" > $(FLOW_STAMPS)/$$name.hash; \
	done
	cp $(FLOW_RESULTS)/5_4_eco$(ECO_ROUNDS).odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.hash $(FLOW_STAMPS)/eco.done
	$(ORFS_ROUTE) clean_finish
	$(ORFS_ROUTE) do-finish
	$(ORFS_ROUTE) do-gds
	touch $@

# ROUTED REPORTS
# The final route extracted as sign-off extracts it, with a copy per corner,
# for the clock report and the views.
.PHONY: final-extract
final-extract: $(FLOW_STAMPS)/final_extract.done
$(FLOW_STAMPS)/final_extract.done: $(FLOW_STAMPS)/finish.done
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_extract \
	  PDW_ECO_DB=$(ECO_RESULTS)/6_final.odb PDW_ECO_SPEF=$(ECO_RESULTS)/6_final_rcx.spef
	touch $@

# Clock arrivals are read with one corner loaded per session.
clock-report: $(FLOW_STAMPS)/final_extract.done
	for corner in slow fast; do \
	  for mode in func capture shift; do \
	    $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report_$${corner}_$$mode \
	      CORNERS=$$corner PDW_CLOCK_MODE=$$mode || exit 1; \
	  done; \
	done
	cd $(FLOW_REPORTS) && awk 'FNR > 1 || NR == 1' \
	  $(foreach corner,slow fast,$(foreach mode,func capture shift,clock_report_$(corner)_$(mode).txt)) > clock_report.txt \
	  && awk 'FNR > 1 || NR == 1' \
	  $(foreach corner,slow fast,$(foreach mode,func capture shift,clock_branches_$(corner)_$(mode).txt)) > clock_branches.txt

# The same tables on the global route, with its parasitics (calibrated layer
# and via values), for the tree as the detailed route receives it.
clock-report-grt: $(FLOW_STAMPS)/global_route.done
	for corner in slow fast; do \
	  for mode in func capture shift; do \
	    $(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=5_1_clock_report_$${corner}_$$mode \
	      CORNERS=$$corner PDW_CLOCK_MODE=$$mode PDW_REPORT_STAGE=5_1_grt || exit 1; \
	  done; \
	done
	cd $(FLOW_REPORTS) && awk 'FNR > 1 || NR == 1' \
	  $(foreach corner,slow fast,$(foreach mode,func capture shift,clock_report_5_1_grt_$(corner)_$(mode).txt)) \
	  > clock_report_5_1_grt.txt && awk 'FNR > 1 || NR == 1' \
	  $(foreach corner,slow fast,$(foreach mode,func capture shift,clock_branches_5_1_grt_$(corner)_$(mode).txt)) \
	  > clock_branches_5_1_grt.txt

# The ten worst setup and hold endpoints of each mode at the slow and fast corners
worst-paths: $(FLOW_STAMPS)/final_extract.done
	for corner in slow fast; do \
	  for mode in func capture shift; do \
	    $(ORFS) run RUN_SCRIPT=scripts/worst_paths.tcl RUN_LOG_NAME_STEM=6_worst_paths_$${corner}_$$mode \
	      CORNERS=$$corner PDW_PATH_MODE=$$mode || exit 1; \
	  done; \
	done
	cd $(FLOW_REPORTS) && cat $(foreach mode,func capture shift,$(foreach corner,slow fast,worst_paths_$(mode)_$(corner).txt)) \
	  > worst_paths.txt

# The same on the global route, setup in func at the slow corner
worst-paths-grt: $(FLOW_STAMPS)/global_route.done
	$(ORFS) run RUN_SCRIPT=scripts/worst_paths.tcl RUN_LOG_NAME_STEM=5_1_worst_paths_slow_func \
	  CORNERS=slow PDW_PATH_MODE=func PDW_REPORT_STAGE=5_1_grt

# HAND-OFF VIEWS
include flow/views.mk


# PARASITIC CALIBRATION
# flow/rc.tcl is generated from the routed design of a run and its extraction
# as sign-off extracts it, and committed; CALIBRATION_RUN names that run.
CALIBRATION_RUN ?= the routed run of commit $(shell git rev-parse --short HEAD)
.PHONY: calibrate-rc
calibrate-rc: $(FLOW_STAMPS)/final_extract.done
	$(PYTHON_EXE) scripts/calibrate_rc.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final_rcx.spef \
	  "$(CALIBRATION_RUN)" flow/rc.tcl
	mv flow/rc.tcl.new flow/rc.tcl

# GLOBAL ROUTE ESTIMATE AGAINST THE EXTRACTION
# Net by net and endpoint by endpoint, on the global route of this build and
# the first extraction of its detailed route (before any repair round, so that
# both hold the same netlist): scripts/grt_rc_matrix.tcl takes the estimate's
# lengths per layer, scripts/grt_correlation.py compares capacitance and fits
# layer capacitance on those lengths (two proposals, which the flow does not
# read), and scripts/grt_endpoint_slacks.tcl with scripts/grt_endpoint_compare.py
# compare setup slack per endpoint for the flow's values and each proposal.
GRT_CORRELATION = $(abspath $(FLOW_REPORTS))/grt_correlation
.PHONY: grt-correlation grt-correlation-fault
grt-correlation: $(FLOW_STAMPS)/eco.done
	rm -rf $(GRT_CORRELATION) && mkdir -p $(GRT_CORRELATION)
	$(ORFS) run RUN_SCRIPT=scripts/grt_rc_matrix.tcl RUN_LOG_NAME_STEM=5_1_grt_rc_matrix CORNERS=slow \
	  PDW_MATRIX_DIR=$(GRT_CORRELATION)/matrix
	$(PYTHON_EXE) scripts/grt_correlation.py $(GRT_CORRELATION)/matrix $(FLOW_RESULTS)/5_4_eco0_after.spef \
	  flow/rc.tcl $(GRT_CORRELATION)/grt_correlation.txt
	$(ORFS) run RUN_SCRIPT=scripts/grt_endpoint_slacks.tcl RUN_LOG_NAME_STEM=5_4_eco0_slacks \
	  PDW_SLACK_DB=5_4_eco0.odb PDW_SLACK_SPEF=$(ECO_RESULTS)/5_4_eco0_after.spef PDW_SLACK_OUT=$(GRT_CORRELATION)/routed.txt
	for fit in flow absolute load-relative; do \
	  extra=$$(test $$fit = flow || echo $(GRT_CORRELATION)/grt_fit_$$fit.tcl); \
	  $(ORFS) run RUN_SCRIPT=scripts/grt_endpoint_slacks.tcl RUN_LOG_NAME_STEM=5_1_grt_slacks_$$fit \
	    PDW_SLACK_DB=5_1_grt.odb PDW_SLACK_SPEF= PDW_EXTRA_RC=$$extra PDW_SLACK_OUT=$(GRT_CORRELATION)/grt_$$fit.txt || exit 1; \
	done
	$(PYTHON_EXE) scripts/grt_endpoint_compare.py $(GRT_CORRELATION)/routed.txt \
	  $(foreach fit,flow absolute load-relative,$(fit)=$(GRT_CORRELATION)/grt_$(fit).txt) \
	  > $(GRT_CORRELATION)/grt_endpoints.txt
	cat $(GRT_CORRELATION)/grt_endpoints.txt

# Both scripts refuse a damaged input: an estimate whose in-session list
# lacks a net, and a slack list with an unreadable line.
grt-correlation-fault:
	test -d $(GRT_CORRELATION)/matrix
	rm -rf $(GRT_CORRELATION)/fault && mkdir -p $(GRT_CORRELATION)/fault
	cp -r $(GRT_CORRELATION)/matrix $(GRT_CORRELATION)/fault/matrix
	sed -i 1d $(GRT_CORRELATION)/fault/matrix/in_session.txt
	if $(PYTHON_EXE) scripts/grt_correlation.py $(GRT_CORRELATION)/fault/matrix $(FLOW_RESULTS)/5_4_eco0_after.spef \
	  flow/rc.tcl $(GRT_CORRELATION)/fault/report.txt; then \
	  echo "FAIL: grt_correlation.py accepted an in-session list without a net"; exit 1; fi
	sed '5s/ [^ ]*$$/ unread/' $(GRT_CORRELATION)/grt_flow.txt > $(GRT_CORRELATION)/fault/grt_flow.txt
	if $(PYTHON_EXE) scripts/grt_endpoint_compare.py $(GRT_CORRELATION)/routed.txt \
	  flow=$(GRT_CORRELATION)/fault/grt_flow.txt; then \
	  echo "FAIL: grt_endpoint_compare.py accepted an unreadable slack"; exit 1; fi
	echo "grt-correlation-fault: both damaged inputs refused"
