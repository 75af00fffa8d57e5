# shift through every scan chain of a placed or routed netlist
# run_scan_simulation comes from tools/scan_tools.mk

SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAIN_REPORT ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_SECONDS ?= 1800
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MACRO_MODELS := $(addprefix models/,$(addsuffix .sv,$(MACROS)))

# The kit models its cells in one threshold flavour, so the others are renamed copies at run time.
# The primitives stay in the first copy alone.
$(SCAN_SHIFT_DIR)/cells/%.v: $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v) $(SCAN_CELL_MODELS)/empty.v
	@mkdir -p $(dir $@)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ \
	  | $(if $(filter R,$*),cat,sed -e '/^primitive/$(comma)/^endprimitive/d') > $@

SCAN_CELL_COPIES := $(foreach tag,$(foreach vt,$(VT_FLAVORS),$(VT_TAG_$(vt))),$(SCAN_SHIFT_DIR)/cells/$(tag).v)

# $(1) netlist, $(2) chain report, $(3) work folder; true only when every chain passes
scan_shift_run = mkdir -p $(3) && \
  { test -f $(1) || { echo "scan shift: no netlist at $(1)"; false; }; } && \
  { test -f $(2) || { echo "scan shift: no chain report at $(2)"; false; }; } && \
  printf '%s\n' $(SCAN_CELL_COPIES) $(SCAN_MACRO_MODELS) $(1) tests/scan_shift_tb.sv > $(3)/files.f && \
  { timeout $(SCAN_SHIFT_SECONDS) $(call run_scan_simulation,$(3)/files.f,$(3),\
    $$(awk '$$1 ~ /^[0-9]+$$/ { printf "+chain%s_length=%s ", $$1, $$3 }' $(2))) > $(3)/sim.log 2>&1; \
  status=$$?; grep '^scan_shift_tb:' $(3)/sim.log; \
  test $$status -eq 0 && tail -n 3 $(3)/sim.log | grep -q '^scan_shift_tb: $(SCAN_CHAINS) passed, 0 failed$$'; }

.PHONY: scan-shift

scan-shift: $(SCAN_CELL_COPIES)
	@if $(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAIN_REPORT),$(SCAN_SHIFT_DIR)); then echo "scan shift: pass"; \
	  else tail -n 3 $(SCAN_SHIFT_DIR)/sim.log 2>/dev/null; echo "scan shift: FAIL on $(SCAN_NETLIST), see $(SCAN_SHIFT_DIR)/sim.log"; exit 1; fi
