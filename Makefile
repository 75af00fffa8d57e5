DESIGN := shiojiri_me
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 8
FLOW_DIR := flow
# Two layouts of one synthesized netlist: the landscape block and its portrait derivative (OUTLINE=portrait), each
# built in a folder of its own from the landscape's synthesis.
OUTLINE ?= landscape
OUTLINES := landscape portrait
LANDSCAPE_BUILD := build/flow
BUILD ?= $(if $(filter portrait,$(OUTLINE)),build/portrait,$(LANDSCAPE_BUILD))
LEVEL_NAME := $(if $(filter portrait,$(OUTLINE)),$(DESIGN)_portrait,$(DESIGN))
# each layout is built for the 1.25 GHz grade and signed off at both grades, each with a configuration of its own
SPEED_GRADE ?= 1250
LEVEL := $(LEVEL_NAME)_1250
LEVELS := $(LEVEL_NAME)_1250 $(LEVEL_NAME)
.DEFAULT_GOAL := all

include flow/config.mk
ifeq ($(OUTLINE),portrait)
include flow/portrait.mk
else ifneq ($(OUTLINE),landscape)
$(error OUTLINE is $(OUTLINE), not landscape or portrait)
endif
include tools/tools.mk
include tools/bench_tools.mk
include tools/checks_tools.mk
include tools/scan_tools.mk
include tools/views_tools.mk

RTL_FILES := $(shell python3 flow/design.py files $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 flow/design.py inc $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAMP := python3 flow/stamp.py

export DESIGN FLOW_THREADS FLOW_HOME FLOW_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES
export SPEED_GRADE DONT_USE_CELLS FUNC_SDC SHIFT_SDC SYNTH_LIB_FILES RTL_FILES RTL_INCLUDES
export SRAM_CLOCK_PINS SRAM_GATE_CELL PORT_SKEW_MARGIN CLOCK_WIRE_LAYER TRUNK_BUFFER CLOCK_BUFFERS TRUNK_WIDTHS TRUNK_SPACING SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ROUTE_ADJUSTMENTS ROUTE_SLACK_LIMIT FILL_CELLS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT NORTH_STRIP BANK_CHANNEL SEQUENCER_GAP
export PLACE_SITE MACRO_HALO CURRENT_COLUMN_X CURRENT_COLUMN_GAP TAP_DISTANCE TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS
export CLOCK_GATE_SPLIT STREAM_CONTROL_REGION STREAM_CONTROL_CELLS MACRO_PLACEMENT BANK_ARRANGEMENT UPPER_BANKS_MIRRORED BANK_ROW_GAP CURRENT_COLUMN_SPACING CLOCK_TREE
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_TABLE SCAN_STITCH PLACE_DENSITY UNTIMED_PORTS
export SPARE_PITCH SPARE_EDGE_MARGIN SPARE_UNITS SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_LOAD
export DECAP_CELLS DECAP_UNITS DECAP_BIN DECAP_FILL DECAP_MARGIN
# inputs that the sign-off configuration allows unread, which the port-buffer rule leaves out
PORT_UNREAD_INPUTS := $(shell python3 flow/unread_inputs.py signoff/implementation.toml)
export PORT_WIRE_LIMIT PORT_BUFFER_CELL PORT_UNREAD_INPUTS

.PHONY: all signoff views synth floorplan place cts decap route final spares-bad image flow-checks flow-checks-bad ci-flow equivalence early floorplan-check ci-signoff ci model-test FORCE
all: final

# synthesis
SYNTH_DIR := $(LANDSCAPE_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_DIR SYNTH_NETLIST
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS
SYNTH_SETTINGS := SPEED_GRADE SYNTHESIS_VERSION DONT_USE_CELLS SYNTH_LIB_FILES RTL_INCLUDES SYNTH_PARAMETERS

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) -- $(foreach v,$(SYNTH_SETTINGS),$(v)="$(strip $($(v)))")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# the committed pin table, written from the final DEF of release 1.1 (build/eco/final of a checkout of 366eec9, where
# make eco built it); PIN_TABLE_DEF names that DEF where it lies elsewhere
PIN_TABLE_DEF ?= build/eco/final/$(DESIGN).def

.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --layout 'build/eco/final/$(DESIGN).def, the final DEF of release 1.1 as `make eco` builds it from commit 366eec9' \
	  $(PIN_TABLE_DEF) $(PIN_TABLE)

# floorplan: outline, macros, taps, pins from the outline's table (the landscape's is release 1.1's), power grid and scan flops
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN).odb
export FLOORPLAN_DB
FLOORPLAN_SCRIPTS := $(addprefix flow/,load.tcl floorplan.tcl pins.tcl pdn.tcl scan.tcl) $(MACRO_PLACEMENT)
FLOORPLAN_SETTINGS := SPEED_GRADE LAYOUT_VERSION PLACE_SITE CELL_LEFS MACRO_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES CORE_UTILIZATION CORE_ASPECT \
  CORE_MARGIN CORE_WIDTH CORE_HEIGHT NORTH_STRIP BANK_CHANNEL SEQUENCER_GAP MACRO_HALO CURRENT_COLUMN_X \
  CURRENT_COLUMN_GAP TAP_DISTANCE TAP_CELL SIGNAL_LAYERS CLOCK_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
  BANK_ARRANGEMENT UPPER_BANKS_MIRRORED BANK_ROW_GAP CURRENT_COLUMN_SPACING

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(PIN_TABLE) -- $(foreach v,$(FLOORPLAN_SETTINGS),$(v)="$(strip $($(v)))")

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_layout,$(FLOORPLAN_DIR),flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DB)

# placement: global placement, scan stitching, spare cells, repair of slews and loads, detailed placement
PLACE_DIR := $(BUILD)/place
PLACE_DB := $(PLACE_DIR)/$(DESIGN).odb
PLACE_SCRIPTS := flow/load.tcl flow/place.tcl flow/unit_slack.py $(SCAN_STITCH) flow/spares.tcl
PLACE_SETTINGS := SPEED_GRADE LAYOUT_VERSION DONT_USE_CELLS PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS NORTH_STRIP MACRO_HALO \
  STREAM_CONTROL_REGION STREAM_CONTROL_CELLS \
  SPARE_PITCH SPARE_EDGE_MARGIN SPARE_UNITS SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_LOAD

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS) -- $(foreach v,$(PLACE_SETTINGS),$(v)="$(strip $($(v)))")

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	STAGE_DIR=$(PLACE_DIR) $(call run_layout,$(PLACE_DIR),flow/place.tcl)
	python3 flow/unit_slack.py $(PLACE_DIR)/setup_ends.txt > $(PLACE_DIR)/unit_slack.txt

place: $(PLACE_DB)

# clock tree: trunk and H-tree, register trees, SRAM clocks, port budgets after the tree, repair
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN).odb
CTS_SCRIPTS := flow/load.tcl flow/cts.tcl $(CLOCK_TREE) flow/hold_classes.tcl flow/port_buffers.tcl flow/modes.tcl flow/port_skew.tcl flow/report.tcl
CTS_SETTINGS := SPEED_GRADE LAYOUT_VERSION DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER TRUNK_BUFFER CLOCK_BUFFERS PORT_SKEW_MARGIN \
  SRAM_CLOCK_PINS SRAM_GATE_CELL CLOCK_TREE CLOCK_GATE_SPLIT \
  TRUNK_WIDTHS TRUNK_SPACING SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_REPAIR_OPTIONS CLOCK_TREE_OPTIONS REPAIR_DESIGN_OPTIONS PORT_WIRE_LIMIT PORT_BUFFER_CELL PORT_UNREAD_INPUTS

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) -- $(foreach v,$(CTS_SETTINGS),$(v)="$(strip $($(v)))")

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DB) $(call run_layout,$(CTS_DIR),flow/cts.tcl)
	IMAGE_DEF=$(CTS_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(CTS_DIR)/$(DESIGN).png) $(run_image)

cts: $(CTS_DB)

# distances of the placed design that the plan's budget table estimates
.PHONY: placement-distances
placement-distances: $(PLACE_DB)
	mkdir -p $(PLACE_DIR)/distances
	PLACE_DB=$(PLACE_DB) $(call run_layout,$(PLACE_DIR)/distances,scripts/placement_distances.tcl)
	sed -n '/^north signal pins/,$$p' $(PLACE_DIR)/distances/log.txt

# trial of a floorplan: global route of the clock-tree stage's database, slack by unit on its wires and the map of
# its routing demand, for comparing arrangements before routing
TRIAL_DIR := $(BUILD)/trial

.PHONY: trial
trial: $(CTS_DB) $(TRIAL_DIR)/layout.png
	mkdir -p $(TRIAL_DIR)
	STAGE_DIR=$(TRIAL_DIR) CTS_DB=$(CTS_DB) $(call run_layout,$(TRIAL_DIR),flow/trial.tcl)
	python3 flow/unit_slack.py $(TRIAL_DIR)/setup_ends.txt > $(TRIAL_DIR)/unit_slack.txt
	python3 flow/congestion_map.py $(TRIAL_DIR)/route.guide $(CTS_DIR)/$(DESIGN).def > $(TRIAL_DIR)/congestion_map.txt

# the clock-tree stage at 320 pixels, for the run records
$(TRIAL_DIR)/layout.png: $(CTS_DB)
	mkdir -p $(TRIAL_DIR)
	IMAGE_DEF=$(CTS_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=320 $(run_image)

# planted fault for the port-buffer rule: in a copy of the clock-tree stage's database the port buffer of
# ahb_hwdata[2] moves 60 um east, and the rule must fail on that input
PORT_BAD_DIR := $(BUILD)/checks/port_buffers_bad

.PHONY: port-buffers-bad
port-buffers-bad: $(CTS_DB)
	mkdir -p $(PORT_BAD_DIR)
	@if STAGE_DIR=$(PORT_BAD_DIR) PORT_CHECK_DB=$(CTS_DB) PORT_CHECK_MOVE='ahb_hwdata[2] 60 0' $(LAYOUT) -threads $(FLOW_THREADS) \
	  -no_splash -exit -log $(PORT_BAD_DIR)/log.txt flow/port_check.tcl > /dev/null 2>&1; then \
	  echo "port buffers: the planted fault passed"; exit 1; fi
	grep '^port buffers: FAIL ahb_hwdata\[2\]: first cell [^ ]* lies [0-9.]* um from the pin, over the limit of $(PORT_WIRE_LIMIT) um$$' \
	  $(PORT_BAD_DIR)/log.txt

# decap: decoupling cells in the free sites of the SAD array, the decision unit and beside the clock tree cells
DECAP_DIR := $(BUILD)/decap
DECAP_DB := $(DECAP_DIR)/$(DESIGN).odb
DECAP_SCRIPTS := flow/load.tcl flow/decap.tcl
DECAP_SETTINGS := LAYOUT_VERSION DECAP_CELLS DECAP_UNITS DECAP_BIN DECAP_FILL DECAP_MARGIN MACRO_HALO

$(DECAP_DIR)/inputs.sha256: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(DECAP_SCRIPTS) -- $(foreach v,$(DECAP_SETTINGS),$(v)="$(strip $($(v)))")

$(DECAP_DB): $(DECAP_DIR)/inputs.sha256
	STAGE_DIR=$(DECAP_DIR) CTS_DB=$(CTS_DB) $(call run_layout,$(DECAP_DIR),flow/decap.tcl)

decap: $(DECAP_DB)

# routing: global route, repair on its wires, detailed route, antenna check
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/$(DESIGN).odb
ROUTE_SCRIPTS := flow/load.tcl flow/route.tcl flow/port_buffers.tcl flow/hold_classes.tcl flow/modes.tcl flow/report.tcl
ROUTE_SETTINGS := SPEED_GRADE LAYOUT_VERSION DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENTS ROUTE_SLACK_LIMIT PORT_WIRE_LIMIT \
  SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_REPAIR_OPTIONS REPAIR_DESIGN_OPTIONS

$(ROUTE_DIR)/inputs.sha256: $(DECAP_DB) FORCE
	@$(STAMP) $@ $(DECAP_DB) $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) -- $(foreach v,$(ROUTE_SETTINGS),$(v)="$(strip $($(v)))")

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ROUTE_DIR) DECAP_DB=$(DECAP_DB) $(call run_layout,$(ROUTE_DIR),flow/route.tcl)
	IMAGE_DEF=$(ROUTE_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(ROUTE_DIR)/$(DESIGN).png) $(run_image)

route: $(ROUTE_DB)

# final: fill, the views for sign-off and the GDS with the kit's cells
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_SCRIPTS := flow/load.tcl flow/final.tcl flow/port_buffers.tcl flow/spare_check.tcl flow/modes.tcl flow/report.tcl
FINAL_SETTINGS := SPEED_GRADE LAYOUT_VERSION FILL_CELLS PORT_WIRE_LIMIT PORT_UNREAD_INPUTS
SPARE_LIST := $(PLACE_DIR)/spare_cells.txt

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(SPARE_LIST) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) -- $(foreach v,$(FINAL_SETTINGS),$(v)="$(strip $($(v)))")

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(FINAL_DIR) ROUTE_DB=$(ROUTE_DB) SPARE_LIST=$(SPARE_LIST) $(call run_layout,$(FINAL_DIR),flow/final.tcl)
	IMAGE_DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(FINAL_DIR)/$(DESIGN).png) $(run_image)

# The macros have no layout of their own, so their cells stay empty in the GDS.
$(FINAL_GDS): $(FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds_log.txt 2>&1 || { tail -20 $(FINAL_DIR)/gds_log.txt; rm -f $@; exit 1; }

final: $(FINAL_GDS)

# planted fault: a copy of the placed design with one spare removed and another resized, which the final stage's
# spare check must name
SPARE_BAD_DIR := $(BUILD)/spares_bad

spares-bad: $(PLACE_DB)
	mkdir -p $(SPARE_BAD_DIR)
	@if ( STAGE_DIR=$(SPARE_BAD_DIR) PLACE_DB=$(PLACE_DB) SPARE_LIST=$(SPARE_LIST) \
	  $(call run_layout,$(SPARE_BAD_DIR),tests/cases/spare_changed.tcl) ) > /dev/null; then \
	  echo "spares: the planted fault passed"; exit 1; fi
	grep -E '^FAIL spare spare_c[0-9]+_nand2_1 \(NAND2x1_ASAP7_75t_R\) is missing$$' $(SPARE_BAD_DIR)/log.txt
	grep -E '^FAIL spare spare_c[0-9]+_inv_1 is INVx2_ASAP7_75t_R, made as INVx1_ASAP7_75t_R$$' $(SPARE_BAD_DIR)/log.txt
	@echo "spares: the removed and the resized spare fail the check, as they must"

# planted fault: the same check against a list with places, in a copy of the placed design with one spare moved,
# one flipped and one used, which it must name and list
SPARE_MOVED_DIR := $(BUILD)/spares_moved

.PHONY: spares-moved-bad
spares-moved-bad: $(PLACE_DB)
	mkdir -p $(SPARE_MOVED_DIR)
	@if ( STAGE_DIR=$(SPARE_MOVED_DIR) PLACE_DB=$(PLACE_DB) \
	  $(call run_layout,$(SPARE_MOVED_DIR),tests/cases/spare_moved.tcl) ) > /dev/null; then \
	  echo "spares: the planted fault passed"; exit 1; fi
	grep -E '^FAIL spare spare_c[0-9]+_buf_1 lies at ([0-9]+) ([0-9]+) (R0|MX), listed at [0-9]+ \2 \3$$' $(SPARE_MOVED_DIR)/log.txt
	grep -E '^FAIL spare spare_c[0-9]+_nor2_1 lies at ([0-9]+ [0-9]+) (R0|MX), listed at \1 (R0|MX)$$' $(SPARE_MOVED_DIR)/log.txt
	test $$(grep -c '^FAIL spare' $(SPARE_MOVED_DIR)/log.txt) -eq 2
	grep -x 'spares: 1 used' $(SPARE_MOVED_DIR)/log.txt
	grep -E '^spare_c[0-9]+_xor2_1 +XOR2x1_ASAP7_75t_R$$' $(SPARE_MOVED_DIR)/spares.txt
	@echo "spares: the moved and the flipped spare fail the check and the used one is listed, as they must"

# the layout and configurations that sign-off, views and picture take
RELEASE_DIR ?= $(FINAL_DIR)
RELEASE_CONFIGS ?= $(LEVELS:%=signoff/%.toml)
RELEASE_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
RELEASE_CHECK_DIR ?= $(BUILD)/checks

# pictures of the floorplan and the placement
IMAGES := $(FLOORPLAN_DIR)/$(DESIGN).png $(PLACE_DIR)/$(DESIGN).png

%/$(DESIGN).png: %/$(DESIGN).odb
	IMAGE_DEF=$*/$(DESIGN).def IMAGE_FILE=$(abspath $@) $(run_image)

image: $(IMAGES)

# the routed design for the documents, written into doc/ and committed, both outlines at one scale
.PHONY: picture
picture: $(RELEASE_DIR)/$(DESIGN).odb
	mkdir -p $(BUILD)/picture
	IMAGE_DEF=$(RELEASE_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(PICTURE_FILE)) IMAGE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(BUILD)/picture/log.txt 2>&1 \
	  || { tail -20 $(BUILD)/picture/log.txt; exit 1; }

# CI: synthesis through placement, failing on gaps in the constraints, bad macros or supplies
CHECK_DIR := $(BUILD)/checks

flow-checks: $(PLACE_DB)
	mkdir -p $(CHECK_DIR)
	STAGE_DIR=$(CHECK_DIR) PLACE_DB=$(PLACE_DB) $(call run_layout,$(CHECK_DIR),flow/checks.tcl)
	@grep -E $(LAYOUT_SDC_MISSES) $(CHECK_DIR)/log.txt $(FLOORPLAN_DIR)/log.txt $(PLACE_DIR)/log.txt \
	  && { echo "constraints name objects that do not exist"; exit 1; } || true
	@tail -1 $(CHECK_DIR)/log.txt

# planted fault: one real register's clock tied low in a copy of the placed design, which the check must name
CHECK_BAD_DIR := $(BUILD)/checks_bad

flow-checks-bad: $(PLACE_DB)
	mkdir -p $(CHECK_BAD_DIR)/plant
	STAGE_DIR=$(CHECK_BAD_DIR) PLACE_DB=$(PLACE_DB) $(call run_layout,$(CHECK_BAD_DIR)/plant,tests/cases/unclocked_register.tcl)
	@if ( STAGE_DIR=$(CHECK_BAD_DIR) PLACE_DB=$(CHECK_BAD_DIR)/$(DESIGN).odb $(call run_layout,$(CHECK_BAD_DIR),flow/checks.tcl) ) \
	  > /dev/null; then echo "flow checks: the planted fault passed"; exit 1; fi
	grep -F "FAIL check_setup: $$(cat $(CHECK_BAD_DIR)/planted.txt), under" $(CHECK_BAD_DIR)/log.txt
	@echo "flow checks: the planted unclocked register fails, as it must"

# planted fault: a spare flop wired in as a fix would, its clock still on the tie net, in a copy of the placed design
SPARE_CLOCK_BAD_DIR := $(BUILD)/checks_spare_clock

.PHONY: flow-checks-spare-bad
flow-checks-spare-bad: $(PLACE_DB)
	mkdir -p $(SPARE_CLOCK_BAD_DIR)/plant
	STAGE_DIR=$(SPARE_CLOCK_BAD_DIR) PLACE_DB=$(PLACE_DB) \
	  $(call run_layout,$(SPARE_CLOCK_BAD_DIR)/plant,tests/cases/used_spare_unclocked.tcl)
	@if ( STAGE_DIR=$(SPARE_CLOCK_BAD_DIR) PLACE_DB=$(SPARE_CLOCK_BAD_DIR)/$(DESIGN).odb \
	  $(call run_layout,$(SPARE_CLOCK_BAD_DIR),flow/checks.tcl) ) > /dev/null; then \
	  echo "flow checks: the planted fault passed"; exit 1; fi
	read flop net < $(SPARE_CLOCK_BAD_DIR)/planted.txt; \
	  grep -Fx "FAIL used spare flop $$flop has its clock on the tie net $$net" $(SPARE_CLOCK_BAD_DIR)/log.txt && \
	  grep -F "FAIL check_setup: $$flop/CLK, under" $(SPARE_CLOCK_BAD_DIR)/log.txt
	@echo "flow checks: the used spare flop with a tied clock fails, as it must"

ci-flow: flow-checks flow-checks-bad

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(PLACE_DB)
	$(run_equivalence)

# constraints and taps of the placed design against the sign-off limits
early: $(PLACE_DB)
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(FLOW_THREADS) --early $(PLACE_DIR)/$(DESIGN).def \
	  --out build/signoff/early/$(level) &&) true

# clock arrival of every SRAM clock pin at both corners, its gate's enable setup slack and the worst hold slack of
# its inputs and of the registers behind its outputs, on a routed layout, for the run records
.PHONY: macro-timing
macro-timing:
	OWN_CHECK_DEF=$(OWN_CHECK_DEF) OWN_CHECK_SPEF=$(OWN_CHECK_SPEF) $(call run_check_timing,scripts/macro_timing.tcl) \
	  > $(BUILD)/macro_timing.log 2>&1 || { tail -5 $(BUILD)/macro_timing.log; exit 1; }
	sed -n '/^clock pin/,$$p' $(BUILD)/macro_timing.log

# the portrait's pin table, written from its pin plan for the ports and directions of the landscape's table
.PHONY: pin-table-portrait
pin-table-portrait:
	python3 scripts/pin_plan.py --config flow/config.mk --config flow/portrait.mk --ports flow/pins.tsv \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl flow/pin_plan_portrait.txt flow/pins_portrait.tsv

# floorplan and scan targets of the placed design, the outline's own settings read after the shared ones
FLOORPLAN_CONFIGS := flow/config.mk $(if $(filter portrait,$(OUTLINE)),flow/portrait.mk)
FLOORPLAN_CHECK := python3 scripts/floorplan_check.py $(foreach config,$(FLOORPLAN_CONFIGS),--config $(config)) \
  --pdn flow/pdn.tcl --pins $(PIN_TABLE) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

floorplan-check: $(PLACE_DB)
	$(FLOORPLAN_CHECK) $(PLACE_DIR)/$(DESIGN).def
ifeq ($(OUTLINE),portrait)
	@echo "the planted faults of tests/cases/floorplan_portrait_bad.def must fail the check, and only the missing cells, pins and chains besides"
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) tests/cases/floorplan_portrait_bad.def > $(CHECK_DIR)/floorplan_portrait_bad.txt; status=$$?; \
	  cat $(CHECK_DIR)/floorplan_portrait_bad.txt; test $$status -eq 1
	grep -Fx 'FAIL  window bank pairs: u_window.u_bank_r1_q1.u_ram is FN as the east bank of r1, N faces the channel' \
	  $(CHECK_DIR)/floorplan_portrait_bad.txt
	grep -Fx 'FAIL  north strip: r0 bank tops [287.62, 290.62] um, core top less 8.0 um is 290.62' $(CHECK_DIR)/floorplan_portrait_bad.txt
	grep -Fx 'FAIL  orientation fakeregfile_64x64: u_current.u_ram1.u_ram N' $(CHECK_DIR)/floorplan_portrait_bad.txt
	grep -Fx 'FAIL  pins res_*: 1 of 2 off the east side, such as res_valid' $(CHECK_DIR)/floorplan_portrait_bad.txt
	grep -Fx 'FAIL  pin res_valid: point ( 42 40020 ) where the table has ( 152508 6012 )' $(CHECK_DIR)/floorplan_portrait_bad.txt
	test "$$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(CHECK_DIR)/floorplan_portrait_bad.txt | paste -sd,)" = \
	  'utilization,orientation fakeregfile_64x64,window bank pairs,north strip,pins res_*,pin res_valid,pin table,scan chains'
	@echo "an outline in the landscape's shape and a core 12 rows short must fail the outline and the core size"
	$(FLOORPLAN_CHECK) tests/cases/floorplan_portrait_landscape.def > $(CHECK_DIR)/floorplan_portrait_landscape.txt; test $$? -eq 1
	grep -Fx 'FAIL  outline: height over width 0.50, short side north' $(CHECK_DIR)/floorplan_portrait_landscape.txt
	grep -Fx 'FAIL  core size: 296.46 x 148.23 um against CORE_WIDTH x CORE_HEIGHT 148.23 x 296.46 um, held within a site (0.054 um) and a row (0.27 um)' \
	  $(CHECK_DIR)/floorplan_portrait_landscape.txt
	$(FLOORPLAN_CHECK) tests/cases/floorplan_portrait_short.def > $(CHECK_DIR)/floorplan_portrait_short.txt; test $$? -eq 1
	grep -Fx 'PASS  outline: height over width 1.98, short side north' $(CHECK_DIR)/floorplan_portrait_short.txt
	grep -Fx 'FAIL  core size: 148.23 x 293.22 um against CORE_WIDTH x CORE_HEIGHT 148.23 x 296.46 um, held within a site (0.054 um) and a row (0.27 um)' \
	  $(CHECK_DIR)/floorplan_portrait_short.txt
else
	@echo "the planted faults of tests/cases/floorplan_bad.def must fail the check"
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def > $(CHECK_DIR)/floorplan_bad.txt; status=$$?; \
	  cat $(CHECK_DIR)/floorplan_bad.txt; test $$status -eq 1
	grep -q '^FAIL  flops on chains: .* 1 off them such as u_sequencer.left_out, 1 of 1 used spare flops on them$$' \
	  $(CHECK_DIR)/floorplan_bad.txt
	grep -q '^FAIL  spare flop clocks: 0 of 1 used spare flops clocked, 1 with the clock tied or open such as spare_c00_sdfh_1$$' \
	  $(CHECK_DIR)/floorplan_bad.txt
	@echo "the pin moved in tests/cases/floorplan_pin_moved.def must fail the pin table, and no other pin"
	$(FLOORPLAN_CHECK) tests/cases/floorplan_pin_moved.def > $(CHECK_DIR)/floorplan_pin_moved.txt; test $$? -eq 1
	grep '^FAIL  pin ahb_hwdata\[5\]: point ( 42 38508 ) where the table has ( 42 39276 )$$' $(CHECK_DIR)/floorplan_pin_moved.txt
	test $$(grep -c -e '^FAIL  pin ' -e '^FAIL  pin table:' $(CHECK_DIR)/floorplan_pin_moved.txt) -eq 1
endif

# planted fault: a spare flop that a fix has clocked and wired in but left off the chains, which the floorplan check
# must name and the scan flop count must not match
.PHONY: spare-chain-bad
spare-chain-bad:
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) tests/cases/floorplan_spare_off_chain.def > $(CHECK_DIR)/floorplan_spare_off_chain.txt; test $$? -eq 1
	grep '^FAIL  flops on chains: 1 scan flops on the chains, 1 off them such as spare_c01_sdfh_1, 0 of 1 used spare flops on them$$' \
	  $(CHECK_DIR)/floorplan_spare_off_chain.txt
	@if { $(call scan_count_check,tests/cases/scan_count_spare_off.v,tests/cases/scan_count_spare_off.txt); } \
	  > $(CHECK_DIR)/scan_count_spare_off.txt; then cat $(CHECK_DIR)/scan_count_spare_off.txt; \
	  echo "scan shift: the planted fault passed"; exit 1; fi
	grep -x 'scan shift: 3 scan flops in the netlist, 1 of them used spares, besides 1 unused spares, 2 on the chains' \
	  $(CHECK_DIR)/scan_count_spare_off.txt
	@echo "spare chains: the used spare flop off the chains fails both checks, as it must"

# unit tests, testbench runs and own checks
include tests/cases.mk tests/bench.mk tests/load_share.mk tests/long_run.mk tests/pixel_path.mk tests/fabric.mk tests/reset_check.mk tests/reset_ports.mk tests/stream_hold.mk tests/own_checks.mk tests/scan_shift.mk

model-test:
	cd model && python3 -m unittest -q

# every step runs, so that one report shows all that fails
CI_STEPS := model-test pixel-test fabric-test reset-check reset-ports reset-ports-bad stream-hold stream-hold-bad own-checks-bad ci-signoff \
  ci-flow flow-checks-spare-bad \
  spares-bad spares-moved-bad scan-shift scan-shift-bad equivalence early floorplan-check spare-chain-bad

# the portrait derivative: placed at 800 ps with the constraint and supply checks, its floorplan check, the
# equivalence of its placed netlist and the early sign-off of both its grades
PORTRAIT_CI_STEPS := $(addprefix portrait-,flow-checks floorplan-check equivalence early)
CI_STEPS += $(PORTRAIT_CI_STEPS)

.PHONY: $(PORTRAIT_CI_STEPS)
$(PORTRAIT_CI_STEPS): portrait-%:
	$(MAKE) --no-print-directory $* OUTLINE=portrait

ci-signoff:
	signoff run signoff/$(LEVEL).toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci: tools
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off of both layouts, each at both grades
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/full
FINAL_CHECKS := insertion-delay reset-path vt-mix scan-shift port-buffers-bad

.PHONY: signoff-layout
signoff:
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory signoff-layout OUTLINE=$(outline) &&) true

# the command whole on one layout, then the project's own checks on the same layout
signoff-layout: $(RELEASE_DIR)/$(DESIGN).gds
	$(foreach config,$(RELEASE_CONFIGS),signoff run $(config) -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/$(basename $(notdir $(config))) \
	  $(SIGNOFF_FLAGS) &&) true
	$(MAKE) --no-print-directory $(FINAL_CHECKS) OWN_CHECK_DEF=$(RELEASE_DIR)/$(DESIGN).def \
	  OWN_CHECK_SPEF=$(RELEASE_DIR)/$(DESIGN).spef \
	  OWN_CHECK_SIGNOFF_SPEF=$(SIGNOFF_OUT)/$(basename $(notdir $(firstword $(RELEASE_CONFIGS))))/parasitics/SS.spef \
	  OWN_CHECK_DIR=$(RELEASE_CHECK_DIR)/final \
	  SCAN_NETLIST=$(RELEASE_DIR)/$(DESIGN).v SCAN_CHAIN_REPORT=$(RELEASE_CHAINS) \
	  SCAN_SHIFT_DIR=$(RELEASE_CHECK_DIR)/scan_final

# hand-off views: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the SDC of both modes
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
# the stand-alone constraints of each mode for each speed grade, named DESIGN_GRADE_MODE.sdc
VIEW_GRADES := 1250 1120
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(VIEW_MODES:%=$(grade)_%))
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_MODE_SDC_func = $(FUNC_SDC)
VIEW_MODE_SDC_shift = $(SHIFT_SDC)
view_grade = $(firstword $(subst _, ,$(1)))
view_mode = $(lastword $(subst _, ,$(1)))
VIEW_SOURCE_DIR := $(RELEASE_DIR)
VIEW_SOURCE_DB := $(VIEW_SOURCE_DIR)/$(DESIGN).odb
VIEW_SOURCE_GDS := $(VIEW_SOURCE_DIR)/$(DESIGN).gds
VIEW_SOURCE_SPEF := $(VIEW_SOURCE_DIR)/$(DESIGN).spef
VIEW_RUN ?= development
VIEW_COMMIT := $(shell git rev-parse --short=12 HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo -dirty)
VIEW_STAMP = python3 scripts/view_stamp.py header --commit '$(VIEW_COMMIT)' --run '$(VIEW_RUN)'
VIEW_CHECK := python3 scripts/view_check.py
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(DESIGN).v $(DESIGN).spef \
  $(VIEW_SDCS:%=$(DESIGN)_%.sdc)

$(VIEW_SOURCE_SPEF): $(VIEW_SOURCE_DB) ;

# The model is written from the constraints without the outside drivers.
$(VIEW_WORK)/model.sdc: $(FUNC_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEW_WORK)/$(DESIGN)_%.lib: $(VIEW_SOURCE_DB) $(VIEW_WORK)/model.sdc flow/views.tcl $(VIEW_TIMER_SETTINGS)
	mkdir -p $(VIEW_WORK)/$*
	VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_OUT=$@ FINAL_DB=$(VIEW_SOURCE_DB) \
	  FINAL_SPEF=$(VIEW_SOURCE_SPEF) $(call run_layout,$(VIEW_WORK)/$*,flow/views.tcl)

$(VIEW_WORK)/$(DESIGN).lef: $(VIEW_SOURCE_DB) flow/view_abstract.tcl
	mkdir -p $(VIEW_WORK)/abstract
	VIEW_OUT=$@ FINAL_DB=$(VIEW_SOURCE_DB) $(call run_layout,$(VIEW_WORK)/abstract,flow/view_abstract.tcl)

# The driving cell loses its library name, which is the slow corner's, so that the file serves both corners.
$(VIEW_WORK)/$(DESIGN)_%.sdc: $(VIEW_SOURCE_DB) $(VIEW_SOURCE_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/view_constraints.tcl
	mkdir -p $(VIEW_WORK)/$*
	SPEED_GRADE=$(call view_grade,$*) VIEW_MODE_SDC=$(VIEW_MODE_SDC_$(call view_mode,$*)) VIEW_OUT=$@.written VIEW_REFERENCE_OUT=$(VIEW_DIR)/reference_$*.txt FINAL_DB=$(VIEW_SOURCE_DB) FINAL_SPEF=$(VIEW_SOURCE_SPEF) \
	  $(call run_layout,$(VIEW_WORK)/$*,flow/view_constraints.tcl)
	sed -e 's/ -library [^ ]*//' $@.written > $@
	$(VIEW_CHECK) sdc $@ > $(VIEW_WORK)/$*/sdc_check.txt || { cat $(VIEW_WORK)/$*/sdc_check.txt; rm -f $@; exit 1; }

.PHONY: views-layout
views:
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory views-layout OUTLINE=$(outline) &&) true

views-layout: $(VIEW_CORNERS:%=$(VIEW_WORK)/$(DESIGN)_%.lib) $(VIEW_SDCS:%=$(VIEW_WORK)/$(DESIGN)_%.sdc) \
  $(VIEW_WORK)/$(DESIGN).lef $(VIEW_SOURCE_GDS)
	cp $(VIEW_SOURCE_GDS) $(VIEW_DIR)/
	$(VIEW_STAMP) --format lef $(VIEW_WORK)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).lef
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_STAMP) --format liberty $(VIEW_WORK)/$(DESIGN)_$(corner).lib \
	  $(VIEW_DIR)/$(DESIGN)_$(corner).lib &&) true
	$(foreach sdc,$(VIEW_SDCS),$(VIEW_STAMP) --format sdc $(VIEW_WORK)/$(DESIGN)_$(sdc).sdc \
	  $(VIEW_DIR)/$(DESIGN)_$(sdc).sdc &&) true
	$(VIEW_STAMP) --format verilog $(VIEW_SOURCE_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).v
	$(VIEW_STAMP) --format spef $(VIEW_SOURCE_SPEF) $(VIEW_DIR)/$(DESIGN).spef
	python3 scripts/view_stamp.py manifest --commit '$(VIEW_COMMIT)' --run '$(VIEW_RUN)' --out $(VIEW_DIR)/MANIFEST \
	  $(VIEW_FILES:%=$(VIEW_DIR)/%)
	$(VIEW_CHECK) sdc $(VIEW_SDCS:%=$(VIEW_DIR)/$(DESIGN)_%.sdc)
	@$(MAKE) --no-print-directory views-check

# read-back of the views as the chip reads them; every step runs, so that one report shows all that fails
VIEW_READBACK := $(VIEW_DIR)/readback
# The block's figures take the reference register of each budget at one corner, the handed-off constraints at both,
# which alone moves port slacks by about 1 ps.
VIEW_SLACK_TOLERANCE := 5
VIEW_CHECKS := views-abstract $(VIEW_CORNERS:%=views-timing-%) reset-check-netlist views-bad

# $(1) corner, $(2) Liberty model, $(3) report; the block's own figures come from its netlist and parasitics as
# handed off, with the sign-off constraints
define view_model_timing
VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" VIEW_TIMING_OF=model VIEW_LEF=$(VIEW_DIR)/$(DESIGN).lef VIEW_MODEL=$(2) \
  VIEW_WRAPPER=$(VIEW_READBACK)/wrapper.v VIEW_TIMING_SDC=$(VIEW_READBACK)/wrapper_$(1).sdc VIEW_TIMING_OUT=$(3) \
  $(call run_layout,$(dir $(3)),flow/view_timing.tcl)
endef

.PHONY: views-check views-abstract views-bad $(VIEW_CORNERS:%=views-timing-%)

views-check:
	@passed=0; failed=0; \
	for step in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step RESET_NETLIST=$(VIEW_DIR)/$(DESIGN).v; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "views: $$step failed"; fi; \
	done; \
	echo "views: $$passed passed, $$failed failed"; test $$failed -eq 0

views-abstract:
	$(VIEW_CHECK) lef --lef $(VIEW_DIR)/$(DESIGN).lef --def $(VIEW_SOURCE_DIR)/$(DESIGN).def

$(VIEW_CORNERS:%=views-timing-%): views-timing-%:
	mkdir -p $(VIEW_READBACK)/block_$* $(VIEW_READBACK)/model_$*
	VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_TIMING_OF=block VIEW_NETLIST=$(VIEW_DIR)/$(DESIGN).v \
	  VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef VIEW_TIMING_SDC=$(FUNC_SDC) VIEW_REFERENCE_SDC=$(VIEW_DIR)/$(DESIGN)_1250_func.sdc \
	  VIEW_TIMING_OUT=$(VIEW_READBACK)/block_$*/report.txt $(call run_layout,$(VIEW_READBACK)/block_$*,flow/view_timing.tcl)
	$(VIEW_CHECK) wrapper --netlist $(VIEW_DIR)/$(DESIGN).v --sdc $(VIEW_DIR)/$(DESIGN)_1250_func.sdc \
	  --block $(VIEW_READBACK)/block_$*/report.txt --verilog $(VIEW_READBACK)/wrapper.v \
	  --constraints $(VIEW_READBACK)/wrapper_$*.sdc
	$(call view_model_timing,$*,$(VIEW_DIR)/$(DESIGN)_$*.lib,$(VIEW_READBACK)/model_$*/report.txt)
	$(VIEW_CHECK) slack --block $(VIEW_READBACK)/block_$*/report.txt --model $(VIEW_READBACK)/model_$*/report.txt \
	  --sdc $(VIEW_DIR)/$(DESIGN)_1250_func.sdc --tolerance $(VIEW_SLACK_TOLERANCE) > $(VIEW_READBACK)/slack_$*.txt; \
	  status=$$?; cat $(VIEW_READBACK)/slack_$*.txt; exit $$status

# Planted faults, each in a copy: a pin of the abstract moved 2 um north, the clock-to-output arcs of res_valid made
# 40 ps later in the slow model, and a constraint file that sources another file. Each check must fail on its own fault.
VIEW_BAD := $(VIEW_READBACK)/bad

views-bad:
	mkdir -p $(VIEW_BAD)/model_slow
	awk '/^  PIN res_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$3 += 2; $$5 += 2; $$0 = "        " $$0 } \
	  /^  END res_valid$$/ { inside = 0 } { print }' $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_BAD)/$(DESIGN).lef
	@if $(VIEW_CHECK) lef --lef $(VIEW_BAD)/$(DESIGN).lef --def $(VIEW_SOURCE_DIR)/$(DESIGN).def > $(VIEW_BAD)/abstract.txt; then \
	  echo "abstract: the planted fault passed"; exit 1; fi
	grep '^FAIL pin res_valid on M4 lies at' $(VIEW_BAD)/abstract.txt
	awk '/^    (pin|bus)\(/ { inside = ($$0 ~ /pin\("res_valid"\)/) } inside && /cell_(rise|fall)/ { table = 1 } \
	  table && /values|^ *"/ { rest = $$0; out = ""; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 40); \
	      rest = substr(rest, RSTART + RLENGTH) } $$0 = out rest } \
	  table && /}/ { table = 0 } { print }' $(VIEW_DIR)/$(DESIGN)_slow.lib > $(VIEW_BAD)/$(DESIGN)_slow.lib
	$(call view_model_timing,slow,$(VIEW_BAD)/$(DESIGN)_slow.lib,$(VIEW_BAD)/model_slow/report.txt)
	@if $(VIEW_CHECK) slack --block $(VIEW_READBACK)/block_slow/report.txt --model $(VIEW_BAD)/model_slow/report.txt \
	  --sdc $(VIEW_DIR)/$(DESIGN)_1250_func.sdc --tolerance $(VIEW_SLACK_TOLERANCE) > $(VIEW_BAD)/slack.txt; then \
	  echo "timing model: the planted fault passed"; exit 1; fi
	grep '^FAIL setup slack of res_valid:' $(VIEW_BAD)/slack.txt
	{ echo 'source extra_constraints.sdc'; cat $(VIEW_DIR)/$(DESIGN)_1250_func.sdc; } > $(VIEW_BAD)/$(DESIGN)_1250_func.sdc
	@if $(VIEW_CHECK) sdc $(VIEW_BAD)/$(DESIGN)_1250_func.sdc > $(VIEW_BAD)/sdc.txt; then \
	  echo "constraints: the planted fault passed"; exit 1; fi
	grep "'source' is no constraint" $(VIEW_BAD)/sdc.txt
	@echo "views: every read-back check fails on its planted fault, as it must"
