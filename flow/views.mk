# HAND-OFF VIEWS
# Every view is built from the results folder in VIEWS_RESULTS, this
# checkout's own routed run by default. Another run's folder is only read,
# and VIEWS_COMMIT then names the commit that made it.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final_rcx
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEWS_DIR = build/views
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_MODES = func shift capture
VIEWS_CORNERS = slow typ fast
VIEWS_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_LIB_slow = $(VIEWS_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_LIB_typ = $(VIEWS_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_LIB_fast = $(VIEWS_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib

# The own run is finished and extracted first; another run's folder is taken as it is.
VIEWS_FLOW = $(if $(filter $(FLOW_RESULTS),$(VIEWS_RESULTS)),$(FLOW_STAMPS)/final_extract.done)
VIEWS_FINISH = $(if $(filter $(FLOW_RESULTS),$(VIEWS_RESULTS)),$(FLOW_STAMPS)/finish.done)
VIEWS_RUN = $(ORFS) run PDW_VIEWS_DB=$(abspath $(VIEWS_DB)) PDW_VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  PDW_VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK)) PDW_VIEWS_COMMIT=$(VIEWS_COMMIT)

.PHONY: views views-models views-sdc views-abstract views-files pin-order pin-order-fault \
  model-check model-check-fault views-update release-record

views: views-models views-sdc views-abstract views-files pin-order

# TIMING MODELS
# For each mode and corner, the flat design as sign-off times it gives the
# port slacks, input slews and budget references, and a second session with
# the corner alone writes the model. Each pair runs on one thread, so that
# make -j4 runs four: most of a session is the SDC's own Tcl, which measures
# the clock arrival at every register.
VIEWS_CORES = 1
VIEWS_PAIRS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_MODEL_TARGETS = $(addprefix views-model-,$(VIEWS_PAIRS))
.PHONY: $(VIEWS_MODEL_TARGETS)
views-models: $(VIEWS_MODEL_TARGETS)

$(VIEWS_MODEL_TARGETS): views-model-%: $(VIEWS_FLOW)
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) NUM_CORES=$(VIEWS_CORES) RUN_SCRIPT=scripts/port_slacks.tcl RUN_LOG_NAME_STEM=6_views_flat_$* \
	  CORNERS=$(lastword $(subst _, ,$*)) PDW_VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  PDW_VIEWS_SPEF=$(abspath $(VIEWS_SPEF))_$(lastword $(subst _, ,$*)).spef > /dev/null || \
	  { tail -n 20 $(FLOW_LOGS)/6_views_flat_$*.log; exit 1; }
	$(VIEWS_RUN) NUM_CORES=$(VIEWS_CORES) RUN_SCRIPT=scripts/views.tcl RUN_LOG_NAME_STEM=6_views_model_$* \
	  CORNERS=$(lastword $(subst _, ,$*)) PDW_VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  PDW_VIEWS_SPEF=$(abspath $(VIEWS_SPEF))_$(lastword $(subst _, ,$*)).spef \
	  PDW_VIEWS_SLEWS=$(abspath $(VIEWS_CHECK))/slew_$*.tsv > /dev/null || \
	  { tail -n 20 $(FLOW_LOGS)/6_views_model_$*.log; exit 1; }
	@grep -h "FLW-140[34]" $(FLOW_LOGS)/6_views_flat_$*.log $(FLOW_LOGS)/6_views_model_$*.log

# BOUNDARY CONSTRAINTS
views-sdc: views-models
	for mode in $(VIEWS_MODES); do \
	  tclsh scripts/boundary_sdc.tcl $$mode $(VIEWS_DIR)/pdw_$$mode.sdc \
	    $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_CHECK)/arrival_$${mode}_$(corner).tsv) || exit 1; \
	done

# ABSTRACT, LAYOUT, NETLIST AND PARASITICS
views-abstract: $(VIEWS_FLOW)
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=scripts/abstract.tcl RUN_LOG_NAME_STEM=6_views_abstract

views-files: $(VIEWS_FLOW)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/pdw.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/pdw.v
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SPEF)_$$corner.spef $(VIEWS_DIR)/pdw_$$corner.spef || exit 1; \
	done

# PIN ORDER
# The pin table from the database, held to the specification's order
pin-order: $(VIEWS_FINISH)
	@mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=scripts/pin_order.tcl RUN_LOG_NAME_STEM=6_pin_order \
	  PDW_PIN_DB=$(abspath $(VIEWS_DB)) PDW_PIN_TABLE=$(abspath $(VIEWS_DIR))/pdw_pins.tsv

# Two neighbouring sample pins swapped in a copy of the database must fail the check
PIN_FAULT_DB = $(VIEWS_CHECK)/pins_swapped.odb
pin-order-fault: $(VIEWS_FINISH)
	@mkdir -p $(VIEWS_CHECK)
	PDW_PIN_SOURCE_DB=$(VIEWS_DB) PDW_PIN_DB=$(PIN_FAULT_DB) \
	  openroad -no_init -exit tests/cases/pin_order_swapped.tcl > $(VIEWS_CHECK)/pins_swapped.log 2>&1
	if $(ORFS) run RUN_SCRIPT=scripts/pin_order.tcl RUN_LOG_NAME_STEM=6_pin_order_fault \
	  PDW_PIN_DB=$(abspath $(PIN_FAULT_DB)) PDW_PIN_TABLE=$(abspath $(VIEWS_CHECK))/pins_swapped.tsv; then \
	  echo "PIN ORDER FAULT FAIL: the swapped pair passed"; exit 1; fi
	grep -q "FAIL smp_data\[3\] lies north of a higher bit" $(FLOW_LOGS)/6_pin_order_fault.log
	rm -f $(PIN_FAULT_DB)
	@echo "PIN ORDER FAULT PASS: the swapped pair was found"

# MODEL CHECK
# Each model in a wrapper, timed by OpenSTA with its mode's boundary SDC,
# against the flat design's port slacks at the same corner. With the port
# drive left out on both sides every slack agrees within 5 ps. The tolerance
# adds the one difference that a Liberty pin cannot hold: the drive sees the
# model pin as one lumped capacitance and the flat port net as a wire, which
# moved the 0.2 pF hwdata nets by up to 22 ps at the global-route estimate
# (runs record, hand-off views).
MODEL_CHECK_TOLERANCE_NS = 0.025
MODEL_CHECK = PDW_CHECK_DIR=$(VIEWS_CHECK) PDW_CHECK_TOLERANCE_NS=$(MODEL_CHECK_TOLERANCE_NS) \
  sta -no_init -no_splash -exit scripts/model_check.tcl
model-check: views-models views-sdc
	status=0; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	PDW_CHECK_MODE=$(mode) PDW_CHECK_CORNER=$(corner) PDW_CHECK_MODEL=$(VIEWS_DIR)/pdw_$(mode)_$(corner).lib \
	  PDW_CHECK_SDC=$(VIEWS_DIR)/pdw_$(mode).sdc PDW_CHECK_FLAT=$(VIEWS_CHECK)/flat_$(mode)_$(corner).tsv \
	  PDW_CHECK_LIBS=$(VIEWS_LIB_$(corner)) $(MODEL_CHECK) > $(VIEWS_CHECK)/model_check_$(mode)_$(corner).log; \
	grep "^MODEL CHECK\|^  " $(VIEWS_CHECK)/model_check_$(mode)_$(corner).log; \
	grep -q "^MODEL CHECK PASS" $(VIEWS_CHECK)/model_check_$(mode)_$(corner).log || status=1;)) \
	exit $$status

# The functional model at the slow corner without the setup arc of
# smp_data[5] must fail the check.
model-check-fault: views-models views-sdc
	tclsh tests/cases/model_drop_arc.tcl $(VIEWS_DIR)/pdw_func_slow.lib $(VIEWS_CHECK)/pdw_func_slow_dropped.lib \
	  "smp_data[5]" setup_rising
	if PDW_CHECK_MODE=func PDW_CHECK_CORNER=slow PDW_CHECK_MODEL=$(VIEWS_CHECK)/pdw_func_slow_dropped.lib \
	  PDW_CHECK_SDC=$(VIEWS_DIR)/pdw_func.sdc PDW_CHECK_FLAT=$(VIEWS_CHECK)/flat_func_slow.tsv \
	  PDW_CHECK_LIBS=$(VIEWS_LIB_slow) $(MODEL_CHECK) > $(VIEWS_CHECK)/model_check_fault.log; then \
	  cat $(VIEWS_CHECK)/model_check_fault.log; echo "MODEL CHECK FAULT FAIL: the model without the arc passed"; exit 1; fi
	grep "^MODEL CHECK FAIL\|smp_data\[5\] setup" $(VIEWS_CHECK)/model_check_fault.log
	grep -q "smp_data\[5\] setup: flat .*, model INF" $(VIEWS_CHECK)/model_check_fault.log
	@echo "MODEL CHECK FAULT PASS: the missing arc was found"

# COMMITTED COPIES
# The small text views go into views/, where sign-off compares them with the
# ones just built.
VIEWS_TEXT = pdw.lef $(foreach mode,$(VIEWS_MODES),pdw_$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),pdw_$(mode)_$(corner).lib)) \
  pdw_pins.tsv
views-update:
	mkdir -p views
	for file in $(VIEWS_TEXT); do cp $(VIEWS_DIR)/$$file views/$$file || exit 1; done

# RELEASE RECORD
RELEASE_FILES = pdw.gds pdw.v $(foreach corner,$(VIEWS_CORNERS),pdw_$(corner).spef)
release-record:
	@cd $(VIEWS_DIR) && for file in $(RELEASE_FILES); do \
	  test -f $$file || { echo "No $(VIEWS_DIR)/$$file."; exit 1; }; \
	  printf "%s  %12d  %s\n" $$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file; \
	done
