# Bentbill-HXE: RTL to GDS of the halo exchange engine

SIGNOFF     ?= signoff
JOBS        ?= 8
CONFIG      := signoff/hxe.toml
SIGNOFF_OUT := build/signoff-runs

all: place

include flow/Makefile
include tests/fourstate/Makefile
include tests/scan/Makefile

.PHONY: all test ci cases check-cases function early signoff

# TEST CASES
# The committed cases must be what the generator writes now.
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/make_cases.py --out build/cases-check
	for file in build/cases-check/*; do cmp "$$file" tests/cases/$$(basename "$$file") || exit 1; done

# FUNCTION: bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/function

# EARLY CONSTRAINT CHECK ON THE STITCHED, GLOBALLY PLACED DATABASE
early: $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
	$(SIGNOFF) run $(CONFIG) --early $< -j $(JOBS) --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
test: ci

# CI places no further than global placement, so the chains are shifted there.
ci: check-cases fourstate fourstate-fault function ci-flow check-floorplan-global check-floorplan-bad early
	$(MAKE) scan-shift scan-shift-fault SCAN_DATABASE=$(FLOW_DIR)/stitch/$(DESIGN_TOP).odb

# FULL SIGN-OFF
signoff: place fourstate fourstate-fault scan-shift scan-shift-fault
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/full
