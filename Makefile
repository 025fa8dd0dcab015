# Bentbill-HXE: RTL to GDS of the halo exchange engine

SIGNOFF     ?= signoff
JOBS        ?= 8
CONFIG      := signoff/hxe.toml
SIGNOFF_OUT := build/signoff-runs

all: place

include flow/Makefile
include flow/views.mk
include tests/fourstate/Makefile
include tests/scan/Makefile

.PHONY: all test ci cases check-cases function early signoff clock-figures check-clock-tree check-clock-tree-bad check-spef-nets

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

# SIGNED-OFF LAYOUT
# The ECO stage's database is the one that sign-off and the own checks read.
LAYOUT_DB = $(FLOW_DIR)/eco/$(DESIGN_TOP).eco.odb

# CLOCK TREE AND CELL FIGURES OF THE ROUTED DESIGN
# scripts/clock_figures.tcl measures the final database, and
# scripts/check_clock_tree.py holds the figures to the specification's
# targets (skew, insertion, core-fab match, hold-buffer and SLVT shares).
CLOCK_FIGURES = $(FLOW_DIR)/eco/clock_figures.txt

clock-figures: $(CLOCK_FIGURES)
$(CLOCK_FIGURES): $(LAYOUT_DB) scripts/clock_figures.tcl flow/extract.tcl flow/clock_report.tcl
	INPUT_DB=$< FIGURES_OUT=$@ $(OPENROAD_RUN) -log $(FLOW_DIR)/eco/clock_figures.log scripts/clock_figures.tcl

# A miss passes only where signoff/pending has a clock_tree: row for it.
check-clock-tree: $(CLOCK_FIGURES)
	$(PYTHON) scripts/check_clock_tree.py $< --pending signoff/pending

# The check must fail on a hand-written input that breaks every target.
check-clock-tree-bad:
	@mkdir -p build
	@if $(PYTHON) scripts/check_clock_tree.py tests/clock/bad_figures.txt > build/check_clock_tree_bad.log 2>&1; then \
	  cat build/check_clock_tree_bad.log; echo "check-clock-tree-bad: FAIL the check passed a bad input"; exit 1; fi
	@cat build/check_clock_tree_bad.log
	@for item in "FAIL clk_core skew" "FAIL clk_core insertion" "FAIL clk_core to clk_fab" "FAIL hold-buffer share" \
	  "FAIL SLVT share" "FAIL clock-net drivers without extracted parasitics" "FAIL figure clk_lnk_skew_ps missing" "line not understood"; do \
	  grep -q "$$item" build/check_clock_tree_bad.log || { echo "check-clock-tree-bad: FAIL no '$$item'"; exit 1; }; done
	@if $(PYTHON) scripts/check_clock_tree.py tests/clock/bad_figures.txt --pending tests/clock/bad_pending.txt \
	  > build/check_clock_tree_pending.log 2>&1; then \
	  cat build/check_clock_tree_pending.log; echo "check-clock-tree-bad: FAIL the check passed with one miss listed"; exit 1; fi
	@cat build/check_clock_tree_pending.log
	@for item in "LISTED clk_core skew" "FAIL clk_core insertion" "FAIL pending row clock_tree:clk_fab_skew lists no miss"; do \
	  grep -q "$$item" build/check_clock_tree_pending.log || { echo "check-clock-tree-bad: FAIL no '$$item'"; exit 1; }; done
	@echo "check-clock-tree-bad: PASS every broken target was caught, a listed miss was accepted and a stale row failed"

# STANDARD-CELL POWER BY CELL CLASS AND UNIT
# From a sign-off run's own power table (power-breakdown), or from POWER_DB
# read with that run's TT parasitics and workload activity, after the
# resizing that POWER_RESIZE lists (power-estimate).
POWER_RUN    ?= $(SIGNOFF_OUT)/full
POWER_DB     ?= $(POWER_RUN)/layout/final.odb
POWER_RESIZE ?=
POWER_OUT    ?= build/power

.PHONY: power-breakdown power-estimate
power-breakdown:
	mkdir -p $(POWER_OUT)
	POWER_RUN=$(POWER_RUN) POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_OUT) POWER_RESIZE="" POWER_SINKS_ONLY=1 \
	  $(OPENROAD_RUN) -log $(POWER_OUT)/sinks.log flow/power_estimate.tcl
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_OUT)/sinks.tsv \
	  "Sign-off power of $(POWER_RUN)" > $(POWER_OUT)/breakdown.rst
	cat $(POWER_OUT)/breakdown.rst

power-estimate:
	mkdir -p $(POWER_OUT)
	POWER_RUN=$(POWER_RUN) POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_OUT) POWER_RESIZE="$(POWER_RESIZE)" \
	  $(OPENROAD_RUN) -log $(POWER_OUT)/estimate.log flow/power_estimate.tcl
	$(PYTHON) scripts/power_breakdown.py $(POWER_OUT)/instances.tsv $(POWER_OUT)/sinks.tsv \
	  "Estimate on $(POWER_DB)" > $(POWER_OUT)/breakdown.rst
	cat $(POWER_OUT)/breakdown.rst

# CONTINUOUS INTEGRATION
# The SPEF filter of the clock-routing stage keeps the named nets only and
# fails on a name that the file does not hold.
check-spef-nets:
	@mkdir -p build/spef-nets
	$(PYTHON) flow/spef_nets.py tests/spef/three_nets.spef build/spef-nets/clock.spef tests/spef/clock_names.txt
	@test "$$(grep -c '^\*D_NET' build/spef-nets/clock.spef)" = 2 || { echo "check-spef-nets: FAIL not two nets kept"; exit 1; }
	@if grep -q '^\*D_NET \*3' build/spef-nets/clock.spef; then echo "check-spef-nets: FAIL data_0 kept"; exit 1; fi
	@if $(PYTHON) flow/spef_nets.py tests/spef/three_nets.spef build/spef-nets/bad.spef tests/spef/bad_names.txt \
	  > build/spef-nets/bad.log 2>&1; then echo "check-spef-nets: FAIL a missing net passed"; exit 1; fi
	@grep -q "ERROR 1 nets not in" build/spef-nets/bad.log || { cat build/spef-nets/bad.log; exit 1; }
	@echo "check-spef-nets: PASS two clock nets kept, a missing net caught"

test: ci

# CI places no further than global placement, so the chains are shifted there.
ci: check-cases fourstate fourstate-fault function check-clock-tree-bad check-spef-nets ci-flow check-floorplan-global check-floorplan-bad early
	$(MAKE) scan-shift scan-shift-fault SCAN_DATABASE=$(FLOW_DIR)/stitch/$(DESIGN_TOP).odb

# FULL SIGN-OFF
# From an empty build folder to the ECO stage's GDS, then the project's own
# checks, the hand-off views and the whole sign-off. Each own check stops it
# on a failure. The clock-tree check lets a miss through only where
# signoff/pending has a clock_tree: row for it. The views are built before
# the sign-off run, which compares the committed LEF and Liberty with them.
signoff: eco fourstate fourstate-fault check-clock-tree-bad
	$(MAKE) scan-shift scan-shift-fault SCAN_DATABASE=$(LAYOUT_DB)
	$(MAKE) check-clock-tree
	$(MAKE) views
	$(MAKE) check-views check-views-bad
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/full
