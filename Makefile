DESIGN := shiojiri_me
DESIGN_JSON ?= design.json
BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_DIR := flow
.DEFAULT_GOAL := all

include flow/config.mk
include tools/tools.mk
include tools/bench_tools.mk
include tools/checks_tools.mk
include tools/scan_tools.mk

RTL_FILES := $(shell python3 flow/design.py files $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 flow/design.py inc $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAMP := python3 flow/stamp.py

export DESIGN FLOW_THREADS FLOW_HOME FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES
export DONT_USE_CELLS FUNC_SDC SHIFT_SDC SYNTH_LIB_FILES RTL_FILES RTL_INCLUDES
export CLOCK_WIRE_LAYER TRUNK_BUFFER CLOCK_BUFFERS TRUNK_WIDTHS TRUNK_SPACING SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENTS ROUTE_SLACK_LIMIT FILL_CELLS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT NORTH_STRIP BANK_CHANNEL SEQUENCER_GAP
export PLACE_SITE MACRO_HALO CURRENT_COLUMN_X CURRENT_COLUMN_GAP TAP_DISTANCE TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_STITCH PLACE_DENSITY UNTIMED_PORTS

.PHONY: all signoff views synth floorplan place cts route final image flow-checks ci-flow equivalence early floorplan-check ci-signoff ci model-test FORCE
all: final

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_DIR SYNTH_NETLIST
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS
SYNTH_SETTINGS := SYNTHESIS_VERSION DONT_USE_CELLS SYNTH_LIB_FILES RTL_INCLUDES SYNTH_PARAMETERS

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) -- $(foreach v,$(SYNTH_SETTINGS),$(v)="$(strip $($(v)))")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# floorplan: outline, macros, taps, pins, power grid and scan flops
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN).odb
export FLOORPLAN_DB
FLOORPLAN_SCRIPTS := $(addprefix flow/,load.tcl floorplan.tcl pins.tcl pdn.tcl scan.tcl)
FLOORPLAN_SETTINGS := LAYOUT_VERSION PLACE_SITE CELL_LEFS MACRO_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CORE_UTILIZATION CORE_ASPECT \
  CORE_MARGIN CORE_WIDTH CORE_HEIGHT NORTH_STRIP BANK_CHANNEL SEQUENCER_GAP MACRO_HALO CURRENT_COLUMN_X \
  CURRENT_COLUMN_GAP TAP_DISTANCE TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) -- $(foreach v,$(FLOORPLAN_SETTINGS),$(v)="$(strip $($(v)))")

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_layout,$(FLOORPLAN_DIR),flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DB)

# placement: global placement, scan stitching, repair of slews and loads, detailed placement
PLACE_DIR := $(BUILD)/place
PLACE_DB := $(PLACE_DIR)/$(DESIGN).odb
PLACE_SCRIPTS := flow/load.tcl flow/place.tcl flow/pins.tcl flow/unit_slack.py $(SCAN_STITCH)
PLACE_SETTINGS := LAYOUT_VERSION DONT_USE_CELLS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS) -- $(foreach v,$(PLACE_SETTINGS),$(v)="$(strip $($(v)))")

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) $(call run_layout,$(PLACE_DIR),flow/place.tcl)
	python3 flow/unit_slack.py $(PLACE_DIR)/setup_ends.txt > $(PLACE_DIR)/unit_slack.txt

place: $(PLACE_DB)

# clock tree: trunk and H-tree, register trees, SRAM clocks, port budgets after the tree, repair
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN).odb
CTS_SCRIPTS := flow/load.tcl flow/cts.tcl flow/modes.tcl flow/report.tcl
CTS_SETTINGS := LAYOUT_VERSION DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER TRUNK_BUFFER CLOCK_BUFFERS \
  TRUNK_WIDTHS TRUNK_SPACING SETUP_MARGIN HOLD_MARGIN CLOCK_TREE_OPTIONS REPAIR_DESIGN_OPTIONS

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) -- $(foreach v,$(CTS_SETTINGS),$(v)="$(strip $($(v)))")

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DB) $(call run_layout,$(CTS_DIR),flow/cts.tcl)
	IMAGE_DEF=$(CTS_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(CTS_DIR)/$(DESIGN).png) $(run_image)

cts: $(CTS_DB)

# routing: global route, repair on its wires, detailed route, antenna check
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb
ROUTE_SCRIPTS := flow/load.tcl flow/route.tcl flow/modes.tcl flow/report.tcl
ROUTE_SETTINGS := LAYOUT_VERSION DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENTS ROUTE_SLACK_LIMIT \
  SETUP_MARGIN HOLD_MARGIN REPAIR_DESIGN_OPTIONS

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) -- $(foreach v,$(ROUTE_SETTINGS),$(v)="$(strip $($(v)))")

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) CTS_DB=$(CTS_DB) $(call run_layout,$(ROUTE_DIR),flow/route.tcl)
	IMAGE_DEF=$(ROUTE_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(ROUTE_DIR)/$(DESIGN).png) $(run_image)

route: $(ROUTE_DB)

# final: fill, the views for sign-off and the GDS with the kit's cells
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_SCRIPTS := flow/load.tcl flow/final.tcl flow/modes.tcl flow/report.tcl
FINAL_SETTINGS := LAYOUT_VERSION FILL_CELLS

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) -- $(foreach v,$(FINAL_SETTINGS),$(v)="$(strip $($(v)))")

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DB) $(call run_layout,$(FINAL_DIR),flow/final.tcl)
	IMAGE_DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(FINAL_DIR)/$(DESIGN).png) $(run_image)

# The macros have no layout of their own, so their cells stay empty in the GDS.
$(FINAL_GDS): $(FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds_log.txt 2>&1 || { tail -20 $(FINAL_DIR)/gds_log.txt; rm -f $@; exit 1; }

final: $(FINAL_GDS)

# pictures of the floorplan and the placement
IMAGES := $(FLOORPLAN_DIR)/$(DESIGN).png $(PLACE_DIR)/$(DESIGN).png

%/$(DESIGN).png: %/$(DESIGN).odb
	IMAGE_DEF=$*/$(DESIGN).def IMAGE_FILE=$(abspath $@) $(run_image)

image: $(IMAGES)

# CI: synthesis through placement, failing on gaps in the constraints, bad macros or supplies
CHECK_DIR := $(BUILD)/checks

flow-checks: $(PLACE_DB)
	mkdir -p $(CHECK_DIR)
	STAGE_DIR=$(CHECK_DIR) PLACE_DB=$(PLACE_DB) $(call run_layout,$(CHECK_DIR),flow/checks.tcl)
	@grep -E $(LAYOUT_SDC_MISSES) $(CHECK_DIR)/log.txt $(FLOORPLAN_DIR)/log.txt $(PLACE_DIR)/log.txt \
	  && { echo "constraints name objects that do not exist"; exit 1; } || true
	@tail -1 $(CHECK_DIR)/log.txt

ci-flow: flow-checks

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(PLACE_DB)
	$(run_equivalence)

# constraints and taps of the placed design against the sign-off limits
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --early $(PLACE_DIR)/$(DESIGN).def

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK := python3 scripts/floorplan_check.py --config flow/config.mk --pdn flow/pdn.tcl \
  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

floorplan-check: $(PLACE_DB)
	$(FLOORPLAN_CHECK) $(PLACE_DIR)/$(DESIGN).def
	@echo "the planted faults of tests/cases/floorplan_bad.def must fail the check"
	$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def; test $$? -eq 1

# unit tests, testbench runs and own checks
include tests/cases.mk tests/bench.mk tests/long_run.mk tests/pixel_path.mk tests/fabric.mk tests/reset_check.mk tests/own_checks.mk tests/scan_shift.mk

model-test:
	cd model && python3 -m unittest -q

# every step runs, so that one report shows all that fails
CI_STEPS := model-test pixel-test fabric-test reset-check own-checks-bad ci-signoff ci-flow scan-shift equivalence early floorplan-check

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci: tools
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off of the final layout: the command whole, then the project's own checks on the same layout
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/full
FINAL_CHECKS := insertion-delay vt-mix scan-shift

signoff: $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory $(FINAL_CHECKS) OWN_CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def \
	  OWN_CHECK_SPEF=$(FINAL_DIR)/$(DESIGN).spef OWN_CHECK_DIR=$(BUILD)/checks/final \
	  SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAIN_REPORT=$(PLACE_DIR)/scan_chains.txt \
	  SCAN_SHIFT_DIR=$(BUILD)/checks/scan_final

# hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC of the final layout
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

$(VIEW_DIR)/view.sdc: $(FUNC_SDC)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEW_DIR)/view.sdc flow/views.tcl
	mkdir -p $(VIEW_DIR)/$*
	VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_DIR)/view.sdc VIEW_DIR=$(VIEW_DIR) \
	  FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_DIR)/$(DESIGN).spef $(call run_layout,$(VIEW_DIR)/$*,flow/views.tcl)

views: $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) $(FINAL_GDS)
	cp $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).sdc $(VIEW_DIR)/
	ls $(VIEW_DIR)
