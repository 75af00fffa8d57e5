# ECO on the routed database of the release: the release's RTL, bench and flow stay as they are, and the
# patches in eco/ go onto a copy. The Makefile no longer includes this stage, with tools/eco_tools.mk. It runs as
# written from the Makefile of commit 6b5d114, on that commit's routed landscape, while eco/ holds a patch.

ECO_BUILD := build/eco
# metal: the patch on spare cells alone, in metal; cells: new cells placed and repaired, as release 1.1 made it
ECO_LAYOUT ?= metal
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CI_STEPS :=

# The patched synthesis runs in a make of its own, which leaves the rules below out.
ifneq ($(ECO_PATCHES),)
ifndef ECO_SYNTHESIS
ECO_CI_STEPS := eco-ci-signoff eco-reset-check eco-equivalence
RELEASE_DIR = $(ECO_FINAL_DIR)
RELEASE_CONFIGS := signoff/$(DESIGN)_eco.toml
RELEASE_CHAINS = $(ECO_FINAL_DIR)/scan_chains.txt
RELEASE_CHECK_DIR := $(ECO_BUILD)/checks
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_COPIED := rtl tb tests/bench.mk design.json

# cells of the stage: a buffer for each newly read input, and one beside the pin of an input whose wire to its
# port buffer is longer than the limit (the timing model lumps that wire into one pin capacitance)
ECO_PORT_BUFFER := BUFx2_ASAP7_75t_R
ECO_PIN_BUFFER := BUFx4_ASAP7_75t_R
ECO_PIN_WIRE_LIMIT := 40
# new cells are placed by the nets of up to this many pins
ECO_PLACE_FANOUT := 12
export ECO_PORT_BUFFER ECO_PIN_BUFFER ECO_PIN_WIRE_LIMIT ECO_PLACE_FANOUT

.PHONY: eco-source eco-synth eco-netlist eco-route eco-final eco

# patched copy of the sources
$(ECO_SOURCE)/inputs.sha256: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) eco/relocate.py $(shell find $(filter-out design.json tests/bench.mk,$(ECO_COPIED)) -type f | sort) \
	  design.json tests/bench.mk

$(ECO_DESIGN_JSON): $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_DESIGN_JSON)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb design.json $(ECO_SOURCE)/
	cp tests/bench.mk $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO_DESIGN_JSON) $(ECO_SOURCE)

eco-source: $(ECO_DESIGN_JSON)

# synthesis of the patched RTL, as the release's was made
ECO_SYNTH_NETLIST := $(ECO_BUILD)/patched/synth/$(DESIGN).v

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/patched DESIGN_JSON=$(ECO_DESIGN_JSON) ECO_SYNTHESIS=1

eco-synth: $(ECO_SYNTH_NETLIST)

# the netlist step: the ports and registers whose function changed, the patch's cones for them, and the
# release's synthesized netlist with those cones, which stands as the ECO's synthesized netlist
ECO_COMPARE_DIR := $(ECO_BUILD)/compare
ECO_NETLIST_DIR := $(ECO_BUILD)/netlist
ECO_PLAN := $(ECO_NETLIST_DIR)/plan.tcl
ECO_NETLIST := $(ECO_NETLIST_DIR)/$(DESIGN).v

$(ECO_COMPARE_DIR)/points.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call run_eco_compare,$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_COMPARE_DIR))

$(ECO_PLAN): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_COMPARE_DIR)/points.txt eco/cone.py eco/dump.tcl $(ECO_NETLIST_SCRIPT)
	mkdir -p $(ECO_NETLIST_DIR)
	ECO_DIR=eco ECO_OUT=$(ECO_NETLIST_DIR) ECO_BASE_NETLIST=$(SYNTH_NETLIST) ECO_NEW_NETLIST=$(ECO_SYNTH_NETLIST) \
	  $(call run_layout,$(ECO_NETLIST_DIR),$(ECO_NETLIST_SCRIPT))
	python3 eco/cone.py $(ECO_NETLIST_DIR)/base.txt $(ECO_NETLIST_DIR)/patched.txt $(ECO_COMPARE_DIR)/points.txt \
	  $@ $(ECO_NETLIST_DIR)/summary.txt

$(ECO_NETLIST): $(ECO_PLAN) eco/apply.tcl eco/netlist.tcl
	mkdir -p $(ECO_NETLIST_DIR)/apply
	ECO_DIR=eco ECO_OUT=$(ECO_NETLIST_DIR) ECO_BASE_NETLIST=$(SYNTH_NETLIST) ECO_BASE_CELLS=$(ECO_NETLIST_DIR)/base.txt \
	  ECO_PLAN=$(ECO_PLAN) $(call run_layout,$(ECO_NETLIST_DIR)/apply,eco/netlist.tcl)

eco-netlist: $(ECO_NETLIST)

ifeq ($(ECO_LAYOUT),metal)
# Metal-only mode: the cone is synthesized again onto the spare kinds and mapped onto free spares of the routed
# release, whose cells all stay as they are. The mapping is a committed table, so that CI rewires the placed design
# alike; the layout step fails where the table no longer follows from the routed release.
ECO_METAL_DIR := $(ECO_BUILD)/metal
# reach of a spare: its cluster's centre within two cluster pitches (30 um tiles) of the cone's first cluster, so that
# the new nets stay about as short as the patch's own cone
ECO_SPARE_REACH := 60
ECO_SPARE_KINDS := $(foreach entry,$(SPARE_CELLS),$(firstword $(subst :, ,$(entry))))
ECO_MAP_TABLE := eco/spare_map.tsv
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
export ECO_SPARE_KINDS

$(ECO_METAL_DIR)/cone.v: $(ECO_PLAN) eco/spare_map.py
	mkdir -p $(ECO_METAL_DIR)
	python3 eco/spare_map.py cone $(ECO_NETLIST_DIR)/plan.json $(ECO_NETLIST_DIR)/base.txt $(SLOW_LIB_FILES) \
	  --out $@ --ports $(ECO_METAL_DIR)/cone_ports.json

# ECO_REMAP_DIR is a make variable for the command's log and an environment variable for the script
$(ECO_METAL_DIR)/mapped.v: ECO_REMAP_DIR = $(ECO_METAL_DIR)
$(ECO_METAL_DIR)/mapped.v: $(ECO_METAL_DIR)/cone.v $(ECO_REMAP_SCRIPT)
	ECO_CONE=$(ECO_METAL_DIR)/cone.v ECO_REMAP_DIR=$(ECO_METAL_DIR) $(run_eco_remap)

# the table as it follows from the routed release, and the committed one
$(ECO_METAL_DIR)/spare_map.tsv: $(ECO_METAL_DIR)/mapped.v $(FINAL_DB) eco/spare_map.py
	python3 eco/spare_map.py table $(ECO_NETLIST_DIR)/plan.json $(ECO_METAL_DIR)/cone_ports.json $(ECO_METAL_DIR)/mapped.v \
	  $(FINAL_DIR)/$(DESIGN).def --kinds "$(ECO_SPARE_KINDS)" --table $@ --reach $(ECO_SPARE_REACH)

.PHONY: eco-map-table eco-map-check
eco-map-table: $(ECO_METAL_DIR)/spare_map.tsv
	cp $< $(ECO_MAP_TABLE)

eco-map-check: $(ECO_METAL_DIR)/spare_map.tsv
	@diff -u $(ECO_MAP_TABLE) $< || { echo "eco: the committed mapping differs from the one the routed release gives (make eco-map-table)"; exit 1; }
	@echo "eco: the committed mapping follows from the routed release"

# planted fault, in CI: a reach shorter than the way from cluster c44 to c33, whose inverter the patch takes, must stop
# the table with the gate's name; the placed release has the spares where the routed one has them
ECO_CI_STEPS += eco-map-reach-bad
.PHONY: eco-map-reach-bad
eco-map-reach-bad: $(ECO_METAL_DIR)/mapped.v $(PLACE_DB)
	@if python3 eco/spare_map.py table $(ECO_NETLIST_DIR)/plan.json $(ECO_METAL_DIR)/cone_ports.json $(ECO_METAL_DIR)/mapped.v \
	  $(PLACE_DIR)/$(DESIGN).def --kinds "$(ECO_SPARE_KINDS)" --table $(ECO_METAL_DIR)/reach_bad.tsv --reach 5 \
	  > $(ECO_METAL_DIR)/reach_bad.txt 2>&1; then echo "eco: the table passed with a reach of 5 um"; exit 1; fi
	grep -x 'spare_map: no free spare INVx1_ASAP7_75t_R within 5 um of cluster c44 for _09_' $(ECO_METAL_DIR)/reach_bad.txt
	@echo "eco: a gate with no spare in reach stops the table by name, as it must"

$(ECO_METAL_DIR)/rewire.tcl: $(ECO_METAL_DIR)/mapped.v $(ECO_MAP_TABLE)
	python3 eco/spare_map.py rewire $(ECO_NETLIST_DIR)/plan.json $(ECO_METAL_DIR)/cone_ports.json $(ECO_METAL_DIR)/mapped.v \
	  $(ECO_MAP_TABLE) --out $@

# the edits on the routed release, and the changed nets alone routed around every other wire
ECO_EDIT_DIR := $(ECO_METAL_DIR)/edit
ECO_ROUTE_DIR := $(ECO_METAL_DIR)/route

$(ECO_EDIT_DIR)/inputs.sha256: $(FINAL_DB) $(ECO_METAL_DIR)/rewire.tcl FORCE
	@$(STAMP) $@ $(FINAL_DB) $(ECO_METAL_DIR)/rewire.tcl eco/metal.tcl flow/load.tcl -- LAYOUT_VERSION="$(LAYOUT_VERSION)"

$(ECO_EDIT_DIR)/patched.def: $(ECO_EDIT_DIR)/inputs.sha256 | eco-map-check
	STAGE_DIR=$(ECO_EDIT_DIR) ECO_START_DB=$(FINAL_DB) ECO_REWIRE=$(ECO_METAL_DIR)/rewire.tcl \
	  $(call run_layout,$(ECO_EDIT_DIR),eco/metal.tcl)

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_EDIT_DIR)/patched.def FORCE
	@$(STAMP) $@ $(ECO_EDIT_DIR)/patched.def $(ECO_EDIT_DIR)/changed_nets.txt eco/metal_route.py eco/metal_route.tcl \
	  -- LAYOUT_VERSION="$(LAYOUT_VERSION)" SIGNAL_LAYERS="$(SIGNAL_LAYERS)" CLOCK_LAYERS="$(CLOCK_LAYERS)"

$(ECO_ROUTE_DIR)/routed.def: $(ECO_ROUTE_DIR)/inputs.sha256
	mkdir -p $(ECO_ROUTE_DIR)
	python3 eco/metal_route.py hold $(ECO_EDIT_DIR)/patched.def $(ECO_EDIT_DIR)/changed_nets.txt $(ECO_ROUTE_DIR)/scratch.def $(TECH_LEF)
	STAGE_DIR=$(ECO_ROUTE_DIR) ECO_SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ECO_SCRATCH_ROUTED=$(ECO_ROUTE_DIR)/scratch_routed.def \
	  $(call run_layout,$(ECO_ROUTE_DIR),eco/metal_route.tcl)
	python3 eco/metal_route.py splice $(ECO_EDIT_DIR)/patched.def $(ECO_ROUTE_DIR)/scratch_routed.def \
	  $(ECO_EDIT_DIR)/changed_nets.txt $@

eco-route: $(ECO_ROUTE_DIR)/routed.def

# checks, views and reports of the final layout; fill stays as the release placed it
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DIR)/routed.def FORCE
	@$(STAMP) $@ $(ECO_ROUTE_DIR)/routed.def $(ECO_EDIT_DIR)/start_spares.txt $(ECO_EDIT_DIR)/used_spares.txt $(FUNC_SDC) \
	  $(SHIFT_SDC) eco/metal_final.tcl eco/chains.tcl $(filter-out flow/final.tcl,$(FINAL_SCRIPTS)) \
	  -- $(foreach v,$(FINAL_SETTINGS),$(v)="$(strip $($(v)))")

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha256
	mkdir -p $(ECO_FINAL_DIR)
	STAGE_DIR=$(ECO_FINAL_DIR) ECO_ROUTED_DEF=$(ECO_ROUTE_DIR)/routed.def SPARE_LIST=$(ECO_EDIT_DIR)/start_spares.txt \
	  ECO_USED_SPARES=$(ECO_EDIT_DIR)/used_spares.txt ECO_DIR=eco $(call run_layout,$(ECO_FINAL_DIR),eco/metal_final.tcl)
	cp $(ECO_EDIT_DIR)/edits.txt $(ECO_EDIT_DIR)/changed_nets.txt $(ECO_EDIT_DIR)/used_spares.txt $(ECO_FINAL_DIR)/
	IMAGE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(ECO_FINAL_DIR)/$(DESIGN).png) $(run_image)

# close pictures of the change for the README, written into doc/ and committed: the nets of the change over the
# area that they span, and the used spares' clusters
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DB)
	mkdir -p $(ECO_BUILD)/picture
	IMAGE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def IMAGE_SPARES=$(ECO_FINAL_DIR)/used_spares.txt IMAGE_NETS=$(ECO_FINAL_DIR)/changed_nets.txt \
	  IMAGE_WIDTH=640 IMAGE_FILE=$(abspath doc/eco_layout.png) IMAGE_CLOSE_FILE=$(abspath doc/eco_spares.png) \
	  $(call run_eco_image,$(ECO_BUILD)/picture)
	test -s doc/eco_layout.png && test -s doc/eco_spares.png

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_FINAL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds_log.txt 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds_log.txt; exit 1; }

# CI: the same edits on the placed release, proved equal to the patched RTL
ECO_PLACED_DIR := $(ECO_BUILD)/placed

$(ECO_PLACED_DIR)/$(DESIGN).v: $(PLACE_DB) $(ECO_METAL_DIR)/rewire.tcl eco/metal.tcl
	mkdir -p $(ECO_PLACED_DIR)
	STAGE_DIR=$(ECO_PLACED_DIR) ECO_START_DB=$(PLACE_DB) ECO_REWIRE=$(ECO_METAL_DIR)/rewire.tcl ECO_NETLIST_OUT=$@ \
	  $(call run_layout,$(ECO_PLACED_DIR),eco/metal.tcl)

else
# the layout step on the routed database of release 1.0
ECO_ROUTE_DIR := $(ECO_BUILD)/route
ECO_ROUTE_DB := $(ECO_ROUTE_DIR)/$(DESIGN).odb
ECO_ROUTE_SCRIPTS := eco/layout.tcl eco/apply.tcl eco/chains.tcl flow/load.tcl flow/modes.tcl $(ECO_REPAIR_SCRIPT)
ECO_ROUTE_SETTINGS := LAYOUT_VERSION DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS ECO_PORT_BUFFER ECO_PIN_BUFFER ECO_PIN_WIRE_LIMIT \
  ECO_PLACE_FANOUT SETUP_MARGIN HOLD_MARGIN

$(ECO_ROUTE_DIR)/inputs.sha256: $(FINAL_DB) $(ECO_PLAN) $(ECO_NETLIST) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(ECO_PLAN) $(ECO_NETLIST_DIR)/base.txt $(FUNC_SDC) $(SHIFT_SDC) $(ECO_ROUTE_SCRIPTS) \
	  -- $(foreach v,$(ECO_ROUTE_SETTINGS),$(v)="$(strip $($(v)))")

$(ECO_ROUTE_DB): $(ECO_ROUTE_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_ROUTE_DIR) ECO_DIR=eco ECO_START_DB=$(FINAL_DB) ECO_BASE_CELLS=$(ECO_NETLIST_DIR)/base.txt \
	  ECO_PLAN=$(ECO_PLAN) $(call run_layout,$(ECO_ROUTE_DIR),eco/layout.tcl)

eco-route: $(ECO_ROUTE_DB)

# fill, views and reports, by the release's final stage
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_ROUTE_DB) FORCE
	@$(STAMP) $@ $(ECO_ROUTE_DB) $(SPARE_LIST) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) -- $(foreach v,$(FINAL_SETTINGS),$(v)="$(strip $($(v)))")

$(ECO_FINAL_DB): $(ECO_FINAL_DIR)/inputs.sha256
	STAGE_DIR=$(ECO_FINAL_DIR) ROUTE_DB=$(ECO_ROUTE_DB) SPARE_LIST=$(SPARE_LIST) $(call run_layout,$(ECO_FINAL_DIR),flow/final.tcl)
	cp $(ECO_ROUTE_DIR)/scan_chains.txt $(ECO_ROUTE_DIR)/eco_cells.txt $(ECO_FINAL_DIR)/
	IMAGE_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def IMAGE_FILE=$(abspath $(ECO_FINAL_DIR)/$(DESIGN).png) $(run_image)

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_FINAL_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds_log.txt 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds_log.txt; exit 1; }

# CI: the netlist step alone on the placed release, proved equal to the patched RTL
ECO_PLACED_DIR := $(ECO_BUILD)/placed

$(ECO_PLACED_DIR)/$(DESIGN).v: $(PLACE_DB) $(ECO_PLAN) eco/apply.tcl eco/placed.tcl
	mkdir -p $(ECO_PLACED_DIR)
	STAGE_DIR=$(ECO_PLACED_DIR) ECO_DIR=eco ECO_START_DB=$(PLACE_DB) ECO_BASE_CELLS=$(ECO_NETLIST_DIR)/base.txt \
	  ECO_PLAN=$(ECO_PLAN) $(call run_layout,$(ECO_PLACED_DIR),eco/placed.tcl)

endif

.PHONY: eco-equivalence eco-ci-signoff eco-reset-check
# private, so that the prerequisites keep the release's folders and sources
# The patched synthesis guides the proof. With the release's synthesis as the guide, the proof had not ended after
# 15 minutes; with the patched one it took under two.
eco-equivalence: private EQUIV_DIR := $(ECO_BUILD)/equivalence
eco-equivalence: private EQUIV_REAL = $(realpath $(ECO_BUILD))/equivalence
eco-equivalence: private PLACE_DIR := $(ECO_PLACED_DIR)
eco-equivalence: private SYNTH_DIR := $(ECO_BUILD)/patched/synth
eco-equivalence: private RTL_FILES = $(shell python3 flow/design.py files $(ECO_DESIGN_JSON))
eco-equivalence: $(ECO_PLACED_DIR)/$(DESIGN).v
	$(run_equivalence)

# the four-state reset check on the patched RTL
eco-reset-check: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(ECO_BUILD)/checks/reset \
	  RESET_CHECK_DESIGN="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) $(sort $(wildcard models/*.sv))"

eco-ci-signoff: $(ECO_DESIGN_JSON)
	signoff run signoff/$(DESIGN)_eco.toml -j $(FLOW_THREADS) --only lock,design,bench --out build/signoff/eco_ci

eco-final: $(ECO_FINAL_GDS)
eco: eco-final

include eco/bench.mk
endif
endif
