FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/pdw/base
FLOW_CORES = 4
PDW_FILE_LIST ?= rtl/files.f

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) PDW_FILE_LIST=$(PDW_FILE_LIST)

# STAGE INPUTS
SYNTH_INPUTS = flow/config.mk $(PDW_FILE_LIST) $(shell cat $(PDW_FILE_LIST) 2>/dev/null) \
  constraints/flow.sdc $(wildcard constraints/*.tcl)
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/pdn.tcl \
  flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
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

.PHONY: synth floorplan place timing check-floorplan check-floorplan-cases FORCE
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
# matching, legal macros and every supply pin connected.
$(FLOW_STAMPS)/check.done: $(FLOW_STAMPS)/check.hash $(FLOW_STAMPS)/place.done
	for sdc in $(CHECK_SDCS); do \
	  $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$(basename $$sdc .sdc) \
	    PDW_CHECK_SDC=$$sdc || exit 1; \
	done
	touch $@

# REPORTS AND CHECKS
REPORT_SDC ?= constraints/func.sdc
FLOORPLAN_CASES = tests/cases/floorplan_moved_macro.tcl tests/cases/floorplan_swapped_pins.tcl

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
