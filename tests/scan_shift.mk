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

# Spare flops stay off the chains until a fix uses them, so the scan flops of the netlist less those named spare_
# must be exactly the flops of the chain report. $(1) netlist, $(2) chain report
scan_count_check = flops=$$(grep -E '^\s*SDF\S+\s' $(1) | grep -cvE '^\s*SDF\S+\s+spare_'); \
  spares=$$(grep -cE '^\s*SDF\S+\s+spare_' $(1)); \
  chained=$$(awk '$$1 ~ /^[0-9]+$$/ { total += $$3 } END { print total + 0 }' $(2)); \
  echo "scan shift: $$flops scan flops in the netlist besides $$spares spares, $$chained on the chains"; \
  test "$$flops" -gt 0 && test "$$flops" -eq "$$chained"

# $(1) netlist, $(2) chain report, $(3) work folder; true only when every chain passes
scan_shift_run = mkdir -p $(3) && \
  { test -f $(1) || { echo "scan shift: no netlist at $(1)"; false; }; } && \
  { test -f $(2) || { echo "scan shift: no chain report at $(2)"; false; }; } && \
  { $(call scan_count_check,$(1),$(2)); } && \
  printf '%s\n' $(SCAN_CELL_COPIES) $(SCAN_MACRO_MODELS) $(1) tests/scan_shift_tb.sv > $(3)/files.f && \
  { timeout $(SCAN_SHIFT_SECONDS) $(call run_scan_simulation,$(3)/files.f,$(3),\
    $$(awk '$$1 ~ /^[0-9]+$$/ { printf "+chain%s_length=%s ", $$1, $$3 }' $(2))) > $(3)/sim.log 2>&1; \
  status=$$?; grep '^scan_shift_tb:' $(3)/sim.log; \
  test $$status -eq 0 && tail -n 3 $(3)/sim.log | grep -q '^scan_shift_tb: $(SCAN_CHAINS) passed, 0 failed$$'; }

.PHONY: scan-shift scan-shift-bad

scan-shift: $(SCAN_CELL_COPIES)
	@if $(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAIN_REPORT),$(SCAN_SHIFT_DIR)); then echo "scan shift: pass"; \
	  else tail -n 3 $(SCAN_SHIFT_DIR)/sim.log 2>/dev/null; echo "scan shift: FAIL on $(SCAN_NETLIST), see $(SCAN_SHIFT_DIR)/sim.log"; exit 1; fi

# planted fault: a netlist of two scan flops and a spare, with a chain report that counts the spare in
scan-shift-bad:
	@if $(call scan_count_check,tests/cases/scan_count_bad.v,tests/cases/scan_count_bad.txt); then \
	  echo "scan shift: the planted fault passed"; exit 1; fi
	@echo "scan shift: the chain report that holds a spare flop fails the count, as it must"
