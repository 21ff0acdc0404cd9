# Zibaldone-PDW build and sign-off

SIGNOFF = signoff run signoff/pdw.toml
SIGNOFF_CORES = 8
PLACED_DB = $(FLOW_RESULTS)/3_place.odb

.PHONY: all test ci bench mutants coverage early check-floorplan check-floorplan-fault signoff lock

all: place

include flow/flow.mk

# FUNCTION
lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# PLACED DESIGN
early: place
	$(SIGNOFF) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
test: ci

ci:
	bash scripts/ci.sh

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) -j $(SIGNOFF_CORES)
