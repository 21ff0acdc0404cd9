# Zibaldone-PDW build and sign-off

SIGNOFF = signoff run signoff/pdw.toml
SIGNOFF_CORES = 8
PLACED_DB = build/flow/results/ihp-sg13g2/pdw/base/3_place.odb

.PHONY: all test ci bench mutants coverage early lock signoff picture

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

# PLACED DESIGN
early: place
	$(SIGNOFF) --early $(PLACED_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# LAYOUT PICTURE
PDW_IMAGE_DB ?= $(PLACED_DB)

picture:
	QT_QPA_PLATFORM=offscreen PDW_IMAGE_DB=$(PDW_IMAGE_DB) openroad -no_init -exit scripts/layout_image.tcl

# CONTINUOUS INTEGRATION
test: ci

ci:
	bash scripts/ci.sh

# FULL SIGN-OFF
signoff:
	$(SIGNOFF) -j $(SIGNOFF_CORES)
