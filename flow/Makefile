include flow/config.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
RUN_LIB_DIR  ?= $(FLOW_DIR)/lib
OPENROAD     ?= openroad
YOSYS        ?= yosys
KLAYOUT      ?= klayout
PYTHON       ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export DESIGN_TOP TOP_PARAMETERS MACROS SDC_FUNC
export CLOCK_PERIOD_PS SYNTH_LOGIC_VT DONT_USE_CELLS TIEHI_CELL TIELO_CELL BUFFER_CELL
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO PIN_CHANNEL
export TAP_CELL TAP_DISTANCE PDN_M5_STRAP PDN_M6_STRAP PDN_M7_STRAP PDN_MACRO_M5 PLACE_DENSITY THREADS REPAIR_VT SETUP_REPAIR_VT
export CTS_LEAF_SINKS CTS_GATE_SINKS CTS_LEAF_SPAN CTS_BARRIER_SPAN CTS_BARRIER_LEVELS CTS_FANOUT CTS_LEAF_BUFFER CTS_TREE_BUFFER CTS_MACRO_BUFFER CTS_PORT_BUFFER CTS_CLOCK_GATE CTS_WIRE_LAYER CTS_DELAY_BUFFER CTS_FAB_OFFSET HOLD_MARGIN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT CLOCK_SPACING CLOCK_SPACING_NETS GROUTE_SETUP_MARGIN GROUTE_REPAIR_ITERATIONS GROUTE_HOLD_ITERATIONS ROUTE_THREADS ROUTE_END_ITERATIONS REPAIR_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SETUP_ITERATIONS ECO_SLEW_SPLIT_PS ECO_SLEW_BUFFER ECO_SLEW_FIX_PS ECO_SLEW_DRIVER ECO_CLOCK_SLEW_SS ECO_CLOCK_GATE_SIZES ECO_CLOCK_LEAF_SIZES ECO_CLOCK_MACRO_AHEAD ECO_CLOCK_SETUP_FLOOR ECO_CLOCK_HOLD_FLOOR ECO_REPEAT_BUFFER ECO_REPEAT_SPAN FILL_CELLS GDS_BLACK_BOXES
export FLOW_HOME PLATFORM_DIR FLOW_DIR RUN_LIB_DIR RTL_FILES
export TMPDIR = /tmp

STAMP = $(PYTHON) flow/stamp.py
STAGE_RUN = mkdir -p $(FLOW_DIR)/$(1) && STAGE_DIR=$(FLOW_DIR)/$(1)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PY  = $(OPENROAD) -python -exit -threads $(THREADS)

SETTINGS = $(foreach name,$(1),$(name)="$($(name))")

.PHONY: synth floorplan taps pdn scan gplace stitch resize place cts clockroute groute route final eco ci-flow flow-clean FORCE
FORCE:

synth:     $(FLOW_DIR)/synth/$(DESIGN_TOP).synth.v
floorplan: $(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb
taps:      $(FLOW_DIR)/taps/$(DESIGN_TOP).odb
pdn:       $(FLOW_DIR)/pdn/$(DESIGN_TOP).odb
scan:      $(FLOW_DIR)/scan/$(DESIGN_TOP).odb
gplace:    $(FLOW_DIR)/gplace/$(DESIGN_TOP).odb
stitch:    $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
resize:    $(FLOW_DIR)/resize/$(DESIGN_TOP).odb
place:     $(FLOW_DIR)/place/$(DESIGN_TOP).odb
cts:       $(FLOW_DIR)/cts/$(DESIGN_TOP).odb
clockroute: $(FLOW_DIR)/clockroute/$(DESIGN_TOP).odb
groute:    $(FLOW_DIR)/groute/$(DESIGN_TOP).odb
route:     $(FLOW_DIR)/route/$(DESIGN_TOP).odb
final:     $(FLOW_DIR)/final/$(DESIGN_TOP).final.odb $(FLOW_DIR)/final/$(DESIGN_TOP).gds
eco:       $(FLOW_DIR)/eco/$(DESIGN_TOP).eco.odb $(FLOW_DIR)/eco/$(DESIGN_TOP).gds

# RUN-TIME LIBERTY
$(RUN_LIB_DIR)/.done:
	mkdir -p $(RUN_LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  case $$lib in *.gz) gunzip -c $$lib > $(RUN_LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(RUN_LIB_DIR)/ ;; esac; \
	done
	touch $@

# SYNTHESIS
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ design.json $(RTL_FILES) flow/synth.tcl flow/stamp.py -- \
	  $(call SETTINGS,DESIGN_TOP TOP_PARAMETERS MACROS CLOCK_PERIOD_PS SYNTH_LOGIC_VT DONT_USE_CELLS TIEHI_CELL TIELO_CELL BUFFER_CELL)

$(FLOW_DIR)/synth/$(DESIGN_TOP).synth.v: $(FLOW_DIR)/synth/inputs.sha256 $(RUN_LIB_DIR)/.done
	$(call STAGE_RUN,synth) $(YOSYS) -q -l $(FLOW_DIR)/synth/synth.log -c flow/synth.tcl

# CELL COUNT BY UNIT
# The same synthesis with the top level's instances kept as modules, set
# against the flat netlist of the flow.
UNIT_DIR = $(FLOW_DIR)/units

.PHONY: cell-count
cell-count: $(UNIT_DIR)/stat.json $(FLOW_DIR)/synth/$(DESIGN_TOP).synth.v
	$(PYTHON) flow/cell_count.py $(UNIT_DIR)/stat.json $(FLOW_DIR)/synth/stat.rpt > $(UNIT_DIR)/cell_count.txt
	@cat $(UNIT_DIR)/cell_count.txt

$(UNIT_DIR)/stat.json: $(FLOW_DIR)/synth/inputs.sha256 $(RUN_LIB_DIR)/.done
	$(call STAGE_RUN,units) KEEP_UNITS=1 $(YOSYS) -q -l $(UNIT_DIR)/synth.log -c flow/synth.tcl

# PHYSICAL STAGES
# Each stage reads the database of the one before it and the settings that it
# names, and runs again only when the content of one of them has changed.
FLOORPLAN_SETTINGS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO PIN_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
COMMON_FILES = flow/load.tcl $(SDC_FUNC) flow/stamp.py

$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOW_DIR)/synth/$(DESIGN_TOP).synth.v FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/floorplan.tcl flow/floorplan.py -- $(call SETTINGS,$(FLOORPLAN_SETTINGS) MACROS PDN_M6_STRAP)

$(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb: $(FLOW_DIR)/floorplan/inputs.sha256
	$(call STAGE_RUN,floorplan) $(OPENROAD_RUN) -log $(FLOW_DIR)/floorplan/init.log flow/floorplan.tcl
	STAGE_DIR=$(FLOW_DIR)/floorplan $(OPENROAD_PY) -log $(FLOW_DIR)/floorplan/macros_pins.log flow/floorplan.py

$(FLOW_DIR)/taps/inputs.sha256: $(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/taps.tcl flow/reset_sync.py -- $(call SETTINGS,TAP_CELL TAP_DISTANCE MACRO_HALO)

$(FLOW_DIR)/taps/$(DESIGN_TOP).odb: $(FLOW_DIR)/taps/inputs.sha256
	$(call STAGE_RUN,taps) INPUT_DB=$(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/taps/taps.log flow/taps.tcl
	STAGE_DIR=$(FLOW_DIR)/taps INPUT_DB=$(FLOW_DIR)/taps/$(DESIGN_TOP).odb $(OPENROAD_PY) -log $(FLOW_DIR)/taps/reset_sync.log flow/reset_sync.py

$(FLOW_DIR)/pdn/inputs.sha256: $(FLOW_DIR)/taps/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/pdn.tcl -- $(call SETTINGS,PDN_M5_STRAP PDN_M6_STRAP PDN_M7_STRAP PDN_MACRO_M5)

$(FLOW_DIR)/pdn/$(DESIGN_TOP).odb: $(FLOW_DIR)/pdn/inputs.sha256
	$(call STAGE_RUN,pdn) INPUT_DB=$(FLOW_DIR)/taps/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/pdn/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan/inputs.sha256: $(FLOW_DIR)/pdn/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< flow/scan.py flow/stamp.py

$(FLOW_DIR)/scan/$(DESIGN_TOP).odb: $(FLOW_DIR)/scan/inputs.sha256
	mkdir -p $(FLOW_DIR)/scan
	STAGE_DIR=$(FLOW_DIR)/scan INPUT_DB=$(FLOW_DIR)/pdn/$(DESIGN_TOP).odb $(OPENROAD_PY) -log $(FLOW_DIR)/scan/scan.log flow/scan.py

$(FLOW_DIR)/gplace/inputs.sha256: $(FLOW_DIR)/scan/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/gplace.tcl -- $(call SETTINGS,PLACE_DENSITY THREADS)

$(FLOW_DIR)/gplace/$(DESIGN_TOP).odb: $(FLOW_DIR)/gplace/inputs.sha256
	$(call STAGE_RUN,gplace) INPUT_DB=$(FLOW_DIR)/scan/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/gplace/gplace.log flow/gplace.tcl

# The chains are stitched by location once the flops have their places.
$(FLOW_DIR)/stitch/inputs.sha256: $(FLOW_DIR)/gplace/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< flow/stitch.py flow/stamp.py

$(FLOW_DIR)/stitch/$(DESIGN_TOP).odb: $(FLOW_DIR)/stitch/inputs.sha256
	mkdir -p $(FLOW_DIR)/stitch
	STAGE_DIR=$(FLOW_DIR)/stitch INPUT_DB=$(FLOW_DIR)/gplace/$(DESIGN_TOP).odb $(OPENROAD_PY) -log $(FLOW_DIR)/stitch/stitch.log flow/stitch.py

$(FLOW_DIR)/resize/inputs.sha256: $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/resize.tcl -- $(call SETTINGS,REPAIR_VT THREADS)

$(FLOW_DIR)/resize/$(DESIGN_TOP).odb: $(FLOW_DIR)/resize/inputs.sha256
	$(call STAGE_RUN,resize) INPUT_DB=$(FLOW_DIR)/stitch/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/resize/resize.log flow/resize.tcl

$(FLOW_DIR)/place/inputs.sha256: $(FLOW_DIR)/resize/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/place.tcl flow/report.tcl -- $(call SETTINGS,THREADS)

$(FLOW_DIR)/place/$(DESIGN_TOP).odb: $(FLOW_DIR)/place/inputs.sha256
	$(call STAGE_RUN,place) INPUT_DB=$(FLOW_DIR)/resize/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/place/place.log flow/place.tcl

$(FLOW_DIR)/cts/inputs.sha256: $(FLOW_DIR)/place/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/cts.tcl flow/clone_gates.tcl flow/clock_tree.tcl flow/clock_report.tcl flow/report.tcl -- \
	  $(call SETTINGS,CTS_LEAF_SINKS CTS_GATE_SINKS CTS_LEAF_SPAN CTS_BARRIER_SPAN CTS_BARRIER_LEVELS CTS_FANOUT CTS_LEAF_BUFFER CTS_TREE_BUFFER CTS_MACRO_BUFFER CTS_PORT_BUFFER CTS_CLOCK_GATE CTS_WIRE_LAYER CTS_DELAY_BUFFER CTS_FAB_OFFSET HOLD_MARGIN REPAIR_SLEW_MARGIN REPAIR_VT THREADS)

$(FLOW_DIR)/cts/$(DESIGN_TOP).odb: $(FLOW_DIR)/cts/inputs.sha256
	$(call STAGE_RUN,cts) INPUT_DB=$(FLOW_DIR)/place/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/cts/cts.log flow/cts.tcl

# The clock nets are routed, globally and in detail, before any signal.
$(FLOW_DIR)/clockroute/inputs.sha256: $(FLOW_DIR)/cts/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/clockroute.tcl flow/extract.tcl flow/spef_nets.py flow/clock_report.tcl -- \
	  $(call SETTINGS,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT CLOCK_SPACING CLOCK_SPACING_NETS ROUTE_END_ITERATIONS ROUTE_THREADS)

$(FLOW_DIR)/clockroute/$(DESIGN_TOP).odb: $(FLOW_DIR)/clockroute/inputs.sha256
	$(call STAGE_RUN,clockroute) INPUT_DB=$(FLOW_DIR)/cts/$(DESIGN_TOP).odb THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/clockroute/clockroute.log flow/clockroute.tcl

$(FLOW_DIR)/groute/inputs.sha256: $(FLOW_DIR)/clockroute/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/clockroute/clock.spef $(COMMON_FILES) flow/groute.tcl flow/spef_merge.py flow/extract.tcl flow/clock_report.tcl flow/report.tcl -- \
	  $(call SETTINGS,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT GROUTE_SETUP_MARGIN GROUTE_REPAIR_ITERATIONS GROUTE_HOLD_ITERATIONS HOLD_MARGIN REPAIR_SLEW_MARGIN REPAIR_VT SETUP_REPAIR_VT THREADS)

$(FLOW_DIR)/groute/$(DESIGN_TOP).odb: $(FLOW_DIR)/groute/inputs.sha256
	$(call STAGE_RUN,groute) INPUT_DB=$(FLOW_DIR)/clockroute/$(DESIGN_TOP).odb CLOCK_SPEF=$(FLOW_DIR)/clockroute/clock.spef \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/groute/groute.log flow/groute.tcl

# Detailed routing takes more than an hour on 8 threads and about 35 GB, so
# it runs alone on ROUTE_THREADS threads.
$(FLOW_DIR)/route/inputs.sha256: $(FLOW_DIR)/groute/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/route.tcl flow/extract.tcl flow/clock_report.tcl flow/corners.tcl -- $(call SETTINGS,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS ROUTE_END_ITERATIONS)

$(FLOW_DIR)/route/$(DESIGN_TOP).odb: $(FLOW_DIR)/route/inputs.sha256
	$(call STAGE_RUN,route) INPUT_DB=$(FLOW_DIR)/groute/$(DESIGN_TOP).odb THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/route/route.log flow/route.tcl

$(FLOW_DIR)/final/inputs.sha256: $(FLOW_DIR)/route/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $< $(COMMON_FILES) flow/final.tcl flow/extract.tcl flow/gds.py flow/corners.tcl flow/clock_report.tcl flow/report.tcl -- $(call SETTINGS,FILL_CELLS GDS_BLACK_BOXES MACROS)

$(FLOW_DIR)/final/$(DESIGN_TOP).final.odb: $(FLOW_DIR)/final/inputs.sha256
	$(call STAGE_RUN,final) INPUT_DB=$(FLOW_DIR)/route/$(DESIGN_TOP).odb $(OPENROAD_RUN) -log $(FLOW_DIR)/final/final.log flow/final.tcl

$(FLOW_DIR)/final/$(DESIGN_TOP).gds: $(FLOW_DIR)/final/$(DESIGN_TOP).final.odb
	$(KLAYOUT) -b -zz -r flow/gds.py -rd in_def=$(FLOW_DIR)/final/$(DESIGN_TOP).def -rd out_gds=$@ \
	  > $(FLOW_DIR)/final/gds.log 2>&1 || (tail $(FLOW_DIR)/final/gds.log; exit 1)

# ECO ON THE ROUTED DATABASE
# Sign-off's own parasitics check extracts the final database, one SPEF a
# corner (parasitics/CORNER.spef in its output folder); the ECO stage reads
# them, repairs slew and hold, and routes what it changed.
SIGNOFF     ?= signoff
CONFIG      ?= signoff/hxe.toml
SIGNOFF_OUT ?= build/signoff-runs
JOBS        ?= 8
ECO_SPEF_DIR = $(SIGNOFF_OUT)/eco-in/parasitics

$(ECO_SPEF_DIR)/SS.spef: $(FLOW_DIR)/final/$(DESIGN_TOP).final.odb
	$(SIGNOFF) run $(CONFIG) -D layout=final --only parasitics -j $(JOBS) --out $(SIGNOFF_OUT)/eco-in

# One ECO pass: stage, input database, settings. A session whose detailed
# route stops with DRT-1231 exits with status 3 and leaves its database and
# counts, and a new session routes from them (flow/eco_route.tcl).
ECO_RUN = mkdir -p $(FLOW_DIR)/$(1) && rm -f $(FLOW_DIR)/$(1)/resume.tcl && \
  for attempt in 0 1 2 3 4; do \
    if [ $$attempt = 0 ]; then input=$(2); resume=; log=eco.log; \
    else input=$(FLOW_DIR)/$(1)/$(DESIGN_TOP).groute.odb; resume=ECO_RESUME=1; log=eco_resume_$$attempt.log; fi; \
    status=0; env STAGE_DIR=$(FLOW_DIR)/$(1) INPUT_DB=$$input $(3) $$resume THREADS=$(ROUTE_THREADS) \
      $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/$(1)/$$log flow/eco.tcl || status=$$?; \
    [ $$status = 3 ] || exit $$status; \
  done; echo "eco: ERROR detailed route stopped with DRT-1231 in every session"; exit 1

# First pass (eco1), on the final database with sign-off's parasitics.
$(FLOW_DIR)/eco1/inputs.sha256: $(FLOW_DIR)/final/$(DESIGN_TOP).final.odb $(ECO_SPEF_DIR)/SS.spef FORCE
	@$(STAMP) $@ $< $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef $(COMMON_FILES) flow/eco.tcl flow/eco_route.tcl flow/extract.tcl \
	  flow/clock_slew.tcl flow/clock_vt.tcl flow/corners.tcl flow/clock_report.tcl flow/report.tcl -- \
	  $(call SETTINGS,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SETUP_ITERATIONS ECO_SLEW_SPLIT_PS ECO_SLEW_BUFFER ECO_CLOCK_SLEW_SS ECO_CLOCK_GATE_SIZES ECO_CLOCK_LEAF_SIZES ECO_CLOCK_MACRO_AHEAD ECO_CLOCK_SETUP_FLOOR ECO_CLOCK_HOLD_FLOOR REPAIR_SLEW_MARGIN REPAIR_VT SETUP_REPAIR_VT ROUTE_THREADS ROUTE_END_ITERATIONS FILL_CELLS)

$(FLOW_DIR)/eco1/$(DESIGN_TOP).eco.odb: $(FLOW_DIR)/eco1/inputs.sha256
	$(call ECO_RUN,eco1,$(FLOW_DIR)/final/$(DESIGN_TOP).final.odb,ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_PASS=1)

# Second pass (eco2), on the first pass's routed database with its
# extraction, and a third (eco3) in the same way on the second's. The last
# step (eco, flow/eco_slew.tcl) gives a driver still over the slew limit on
# the third pass's extraction a faster threshold voltage, with the wires
# unchanged; its database is the one signed off. The second pass repairs on the first
# pass's parasitics, and the nets that it changes are timed on wire-load
# models until they are routed (EST-0027): run full-11 read +18.1 ps after
# its setup repair and -2.3 ps once routed, on two clock-gate enables.
ECO_LATE_STAMP = @$(STAMP) $@ $< $(FLOW_DIR)/$(1)/$(DESIGN_TOP).spef $(COMMON_FILES) flow/eco.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/clock_slew.tcl flow/corners.tcl flow/clock_report.tcl flow/report.tcl -- \
  $(call SETTINGS,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SETUP_ITERATIONS ECO_SLEW_FIX_PS ECO_SLEW_DRIVER ECO_CLOCK_SLEW_SS ECO_CLOCK_GATE_SIZES ECO_CLOCK_LEAF_SIZES REPAIR_SLEW_MARGIN REPAIR_VT SETUP_REPAIR_VT ROUTE_THREADS ROUTE_END_ITERATIONS FILL_CELLS)

$(FLOW_DIR)/eco2/inputs.sha256: $(FLOW_DIR)/eco1/$(DESIGN_TOP).eco.odb FORCE
	$(call ECO_LATE_STAMP,eco1)

$(FLOW_DIR)/eco2/$(DESIGN_TOP).eco.odb: $(FLOW_DIR)/eco2/inputs.sha256
	$(call ECO_RUN,eco2,$(FLOW_DIR)/eco1/$(DESIGN_TOP).eco.odb,ECO_SPEF=$(FLOW_DIR)/eco1/$(DESIGN_TOP).spef ECO_PASS=2)

$(FLOW_DIR)/eco3/inputs.sha256: $(FLOW_DIR)/eco2/$(DESIGN_TOP).eco.odb FORCE
	$(call ECO_LATE_STAMP,eco2)

$(FLOW_DIR)/eco3/$(DESIGN_TOP).eco.odb: $(FLOW_DIR)/eco3/inputs.sha256
	$(call ECO_RUN,eco3,$(FLOW_DIR)/eco2/$(DESIGN_TOP).eco.odb,ECO_SPEF=$(FLOW_DIR)/eco2/$(DESIGN_TOP).spef ECO_PASS=2)

$(FLOW_DIR)/eco/inputs.sha256: $(FLOW_DIR)/eco3/$(DESIGN_TOP).eco.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/eco3/$(DESIGN_TOP).spef $(COMMON_FILES) flow/eco_slew.tcl flow/extract.tcl \
	  flow/corners.tcl flow/clock_report.tcl flow/report.tcl -- \
	  $(call SETTINGS,REPAIR_VT ECO_REPEAT_BUFFER ECO_REPEAT_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ROUTE_THREADS ROUTE_END_ITERATIONS FILL_CELLS)

$(FLOW_DIR)/eco/$(DESIGN_TOP).eco.odb: $(FLOW_DIR)/eco/inputs.sha256
	$(call STAGE_RUN,eco) INPUT_DB=$(FLOW_DIR)/eco3/$(DESIGN_TOP).eco.odb ECO_SPEF=$(FLOW_DIR)/eco3/$(DESIGN_TOP).spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/eco/eco.log flow/eco_slew.tcl

$(FLOW_DIR)/eco/$(DESIGN_TOP).gds: $(FLOW_DIR)/eco/$(DESIGN_TOP).eco.odb
	$(KLAYOUT) -b -zz -r flow/gds.py -rd in_def=$(FLOW_DIR)/eco/$(DESIGN_TOP).def -rd out_gds=$@ \
	  > $(FLOW_DIR)/eco/gds.log 2>&1 || (tail $(FLOW_DIR)/eco/gds.log; exit 1)

# CONTINUOUS INTEGRATION
# The flow through global placement and scan stitching, then its own checks
# on that database.
ci-flow: $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
	mkdir -p $(FLOW_DIR)/ci
	STAGE_DIR=$(FLOW_DIR)/ci INPUT_DB=$< $(OPENROAD_RUN) -log $(FLOW_DIR)/ci/ci.log flow/ci_checks.tcl
	@if grep -E "\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_DIR)/ci/ci.log; then \
	  echo "ci-flow: FAIL the SDC names objects that do not exist"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/taps $(FLOW_DIR)/pdn $(FLOW_DIR)/scan \
	  $(FLOW_DIR)/gplace $(FLOW_DIR)/stitch $(FLOW_DIR)/resize $(FLOW_DIR)/place $(FLOW_DIR)/cts \
	  $(FLOW_DIR)/clockroute $(FLOW_DIR)/groute $(FLOW_DIR)/route $(FLOW_DIR)/final $(FLOW_DIR)/eco1 $(FLOW_DIR)/eco2 $(FLOW_DIR)/eco3 $(FLOW_DIR)/eco $(FLOW_DIR)/ci

# FLOORPLAN AND SCAN TARGETS
PLACED_DB ?= $(FLOW_DIR)/place/$(DESIGN_TOP).odb
CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py \
  --floorplan $(FLOW_DIR)/floorplan/$(DESIGN_TOP).odb --placed $(PLACED_DB)

.PHONY: check-floorplan check-floorplan-global check-floorplan-bad image image-final image-routed image-units
image: $(FLOW_DIR)/place/$(DESIGN_TOP).odb
	$(OPENROAD) -python -exit flow/layout_image.py $< build/$(DESIGN_TOP)_placed.png

image-final: $(FLOW_DIR)/final/$(DESIGN_TOP).final.odb
	$(OPENROAD) -python -exit flow/layout_image.py $< build/$(DESIGN_TOP)_final.png

PYTHON_EXE ?= python3
image-routed: $(FLOW_DIR)/final/$(DESIGN_TOP).gds
	$(PYTHON_EXE) flow/routed_image.py $< build/$(DESIGN_TOP)_routed.png

# Macros by memory and cells by unit, from the database in UNITS_DB
UNITS_DB ?= $(FLOW_DIR)/place/$(DESIGN_TOP).odb
image-units: $(UNITS_DB)
	$(OPENROAD_PY) flow/unit_cells.py $< build/$(DESIGN_TOP)_units.json
	$(PYTHON_EXE) flow/unit_image.py build/$(DESIGN_TOP)_units.json build/$(DESIGN_TOP)_units.png

check-floorplan:
	$(CHECK_FLOORPLAN) --settings flow/config.mk

check-floorplan-global: PLACED_DB = $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
check-floorplan-global:
	$(CHECK_FLOORPLAN) --settings flow/config.mk --global-placement

# The check must fail on a settings file that breaks the targets.
check-floorplan-bad: PLACED_DB = $(FLOW_DIR)/stitch/$(DESIGN_TOP).odb
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --settings tests/cases/floorplan_bad_settings.mk > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; fi
	@grep -q "FAIL routing layers M2 to M9" $(FLOW_DIR)/check_floorplan_bad.log
	@grep "check_floorplan: FAIL" $(FLOW_DIR)/check_floorplan_bad.log
