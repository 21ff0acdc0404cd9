# Zibaldone-PDW build and sign-off

SIGNOFF = signoff run signoff/pdw.toml
SIGNOFF_CORES = 8
PLACED_DB = build/flow/results/ihp-sg13g2/pdw/base/3_place.odb

.PHONY: all test ci bench mutants coverage function early lock signoff release picture chain-timing chain-timing-fault

all: place

include flow/flow.mk
include tests/tests.mk

# FUNCTION
lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# Every function check that CI runs, in one sign-off session
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# PLACED DESIGN
early: place
	$(SIGNOFF) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# FRONT-END CHAIN
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build/flow NUM_CORES=4 PDW_FILE_LIST=rtl/files.f run

chain-timing: place
	$(ORFS_RUN) RUN_SCRIPT=scripts/chain_timing.tcl RUN_LOG_NAME_STEM=3_chain PDW_CHAIN_DB=$(PLACED_DB)

# A heavy load on the chain must make the check fail
chain-timing-fault: place
	! $(ORFS_RUN) RUN_SCRIPT=scripts/chain_timing.tcl RUN_LOG_NAME_STEM=3_chain_fault \
	  PDW_CHAIN_DB=$(PLACED_DB) PDW_CHAIN_PATCH=tests/cases/chain_slow.tcl
	grep -q "CHAIN FAIL" build/flow/logs/ihp-sg13g2/pdw/base/3_chain_fault.log

# LAYOUT PICTURE
PDW_IMAGE_DB ?= $(FLOW_RESULTS)/6_final.odb
PDW_IMAGE_FILE ?= runs/layout.png

picture:
	QT_QPA_PLATFORM=offscreen PDW_IMAGE_DB=$(PDW_IMAGE_DB) PDW_IMAGE_FILE=$(PDW_IMAGE_FILE) \
	  openroad -no_init -exit scripts/layout_image.tcl

# CONTINUOUS INTEGRATION
test: ci

ci:
	bash scripts/ci.sh

# FULL SIGN-OFF
# The routed design, the own checks on its netlist, the timed pulse check, and the whole sign-off run.
signoff: finish check-floorplan clock-report
	$(MAKE) --no-print-directory -j4 views
	$(MAKE) --no-print-directory own-checks TESTS_PLACED_DB=$(FLOW_RESULTS)/6_final.odb TESTS_WORK=build/tests/final
	$(MAKE) --no-print-directory pulse-sim
	$(SIGNOFF) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory -j4 model-check

# RELEASE
# The same steps under the release bars, then the checksums of the views.
release: finish check-floorplan clock-report
	$(MAKE) --no-print-directory -j4 views
	$(MAKE) --no-print-directory own-checks TESTS_PLACED_DB=$(FLOW_RESULTS)/6_final.odb TESTS_WORK=build/tests/final
	$(MAKE) --no-print-directory pulse-sim
	$(SIGNOFF) --release -j $(SIGNOFF_CORES) --out build/signoff/release
	$(MAKE) --no-print-directory -j4 model-check
	$(MAKE) --no-print-directory release-record
