# Bentbill-HXE: RTL to GDS of the halo exchange engine

SIGNOFF     ?= signoff
JOBS        ?= 8
CONFIG      := signoff/hxe.toml
SIGNOFF_OUT := build/signoff-runs

include flow/Makefile

.PHONY: all test ci cases check-cases bench-signoff early floorplan-check signoff

all: place

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

# FUNCTION
bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

# EARLY CONSTRAINT CHECK ON THE PLACED DATABASE
early: $(FLOW_DIR)/gplace/$(DESIGN_TOP).odb
	$(SIGNOFF) run $(CONFIG) --early $< -j $(JOBS) --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
test: ci

ci: check-cases bench-signoff ci-flow early

# FULL SIGN-OFF
signoff: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/full
