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

# scan flops, used spares and unused spares of a netlist; $(1) netlist
# A spare flop is unused while CLK, D, SE and SI sit on nets of tie cells and QN drives nothing. Statements are
# split at semicolons, so comments go first.
scan_flop_states = sed -e 's:\(^\|[[:space:]]\)//.*$$::' $(1) | awk 'BEGIN { RS = ";" } \
  $$1 == "output" { for (i = 2; i <= NF; i++) { name = $$i; gsub(/,/, "", name); if (name !~ /^\[/) port[name] = 1 } next } \
  NF < 3 { next } \
  { cell = $$1; inst = $$2; rest = substr($$0, index($$0, inst) + length(inst)); \
    spare = cell ~ /^SDF/ && inst ~ /^spare_/; if (cell ~ /^SDF/) flops++; if (spare) spares[inst] = 1; \
    while (match(rest, /\.[A-Za-z0-9_]+\(/)) { \
      pin = substr(rest, RSTART + 1, RLENGTH - 2); rest = substr(rest, RSTART + RLENGTH); \
      if (substr(rest, 1, 1) == "\\") net = substr(rest, 1, index(rest, " ") - 1); \
      else { net = substr(rest, 1, index(rest, ")") - 1); gsub(/[ \t\n]/, "", net) } \
      if (net == "") continue; \
      uses[net]++; \
      if (cell ~ /^TIE(LO|HI)/ && pin ~ /^[LH]$$/) tie[net] = 1; \
      if (spare) connected[inst, pin] = net } } \
  END { for (inst in spares) { \
      output = connected[inst, "QN"]; base = output; sub(/\[[0-9]+\]$$/, "", base); \
      tied = tie[connected[inst, "CLK"]] && tie[connected[inst, "D"]] && tie[connected[inst, "SE"]] && tie[connected[inst, "SI"]]; \
      if (tied && (output == "" || (uses[output] < 2 && !port[base]))) unused++; else used++ } \
    print flops + 0, used + 0, unused + 0 }'

# The scan flops of the netlist less the unused spares must be exactly the flops of the chain report, so that a
# used spare flop is held to a chain like any other register. $(1) netlist, $(2) chain report
scan_count_check = set -- $$($(call scan_flop_states,$(1))); registers=$$(($$1 - $$3)); \
  chained=$$(awk '$$1 ~ /^[0-9]+$$/ { total += $$3 } END { print total + 0 }' $(2)); \
  echo "scan shift: $$registers scan flops in the netlist, $$2 of them used spares, besides $$3 unused spares, $$chained on the chains"; \
  test "$$registers" -gt 0 && test "$$registers" -eq "$$chained"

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

# planted fault: a netlist of two scan flops and an unused spare, with a chain report that counts the spare in
scan-shift-bad:
	@if $(call scan_count_check,tests/cases/scan_count_bad.v,tests/cases/scan_count_bad.txt); then \
	  echo "scan shift: the planted fault passed"; exit 1; fi
	@echo "scan shift: the chain report that holds an unused spare flop fails the count, as it must"
