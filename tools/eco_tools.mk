# commands of the ECO's netlist step: eco/eco.mk

# the release's synthesized netlist takes on the patched one in the layout tool, which pairs their nets by name
ECO_NETLIST_SCRIPT := tools/eco_netlist.tcl

# repair of the routed ECO on extracted wires
ECO_REPAIR_SCRIPT := tools/eco_repair.tcl
export ECO_REPAIR_SCRIPT

# Ports and registers whose function the patch changes, from an equivalence run of the release's synthesized
# netlist against the patched one; $(1) release netlist, $(2) patched netlist, $(3) folder. The checker lists every
# point that differs on one line of its log, and registers of the patched netlist alone on another. A register
# of the release that the patch drops, a cut list or a run without an answer fails.

define run_eco_compare
rm -rf $(3) && mkdir -p $(3)/in
cp $(1) $(3)/in/release.v
cp $(2) $(3)/in/patched.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/release.v']" \
  "  - ['in/patched.v']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(EQUIV_LIBS)]" \
  "mode: replace" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_fabric']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "reset_cycles: 4" \
  "threads: $(FLOW_THREADS)" \
  "budget_wall_s: 900" \
  "report_json: 'report.json'" \
  "log_file: 'log.txt'" > $(3)/job.yaml
( cd "$$(realpath $(3))" && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1 ); status=$$?; \
  if [ $$status -ne 0 ] && [ $$status -ne 1 ]; then tail -5 $(3)/run.txt; echo "eco: the comparison gave no answer"; exit 1; fi; \
  if grep -q 'registers without partner.*golden ' $(3)/log.txt; then \
    grep 'registers without partner' $(3)/log.txt; echo "eco: the patch drops a register of the release"; exit 1; fi; \
  if [ $$status -eq 0 ]; then : > $(3)/points.txt; exit 0; fi; \
  line=$$(grep -m1 'diagnosis: points that differ' $(3)/log.txt); \
  if [ -z "$$line" ]; then \
    grep 'Found difference for PO: ' $(3)/log.txt | sed -e 's/^.*Found difference for PO: //' -e 's/ (index [0-9]*)$$//' | sort -u > $(3)/points.txt; \
    test -s $(3)/points.txt || { echo "eco: the comparison differs but names no point"; exit 1; }; \
  else \
    case "$$line" in *" more"*) echo "eco: the list of changed points is cut: $$line"; exit 1;; esac; \
    echo "$$line" | sed -e 's/^.*([0-9]*): //' | tr ',' '\n' | sed -e 's/^ *//' -e '/^$$/d' > $(3)/points.txt; \
  fi; \
  echo "eco: changed points: $$(tr '\n' ' ' < $(3)/points.txt)"; \
  $(call run_eco_pairing,$(3))
endef

# Register by register: the pairing names the registers that only the patched netlist has and proves every other
# point equal, so that a patch which changes a register of the release fails here. It answers "no answer" when
# points rest on unpaired registers, which is what a patch with new registers gives.
define run_eco_pairing
mkdir -p $(1)/paired/in && cp $(1)/in/*.v $(1)/paired/in/ && \
  sed -e 's/^mode: replace$$/registers: paired/' -e '/^reset_cycles:/d' $(1)/job.yaml > $(1)/paired/job.yaml && \
  ( cd "$$(realpath $(1)/paired)" && $(EQUIVALENCE) --config job.yaml > run.txt 2>&1 ); status=$$?; \
  if [ $$status -ne 0 ] && ! grep -q 'INCONCLUSIVE (exit 2): unmatched-registers' $(1)/paired/log.txt; then \
    tail -5 $(1)/paired/log.txt; echo "eco: the register-by-register comparison fails"; exit 1; fi; \
  if grep 'registers without partner' $(1)/paired/log.txt | grep -q 'golden '; then \
    echo "eco: the patch drops or changes a register of the release"; exit 1; fi; \
  grep -m1 'registers without partner' $(1)/paired/log.txt | sed -e 's/^.*): //' | tr ',' '\n' \
    | sed -e 's/^ *candidate //' -e '/^$$/d' > $(1)/new_registers.txt; \
  echo "eco: registers of the patch alone: $$(tr '\n' ' ' < $(1)/new_registers.txt)"
endef

# the patch's cone synthesized onto the spare kinds alone (metal-only mode)
ECO_REMAP_SCRIPT := tools/eco_remap.tcl
run_eco_remap = SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" $(SYNTHESIS) $(ECO_REMAP_SCRIPT) > $(ECO_REMAP_DIR)/remap_log.txt 2>&1 \
  || { tail -20 $(ECO_REMAP_DIR)/remap_log.txt; exit 1; }

# close pictures of the change, from OpenROAD's GUI offscreen, which can highlight nets and cells; $(1): log folder
run_eco_image = QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash eco/image.tcl > $(1)/log.txt 2>&1 \
  || { tail -20 $(1)/log.txt; exit 1; }
