# testbench runs on the RTL, in the simulator (bench) and in the two-state build that sign-off uses (bench-verilator)
# SIM_RUN, LINT_BUILD and LINT_RUN come from tools/tools.mk

BENCH_DIR := build/bench
BENCH_TOP := shiojiri_me_tb
BENCH_PERIOD := 0.8
BENCH_FILES := $(BENCH_DIR)/files.f
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv)) tb/stream_source.sv tb/shiojiri_me_tb.sv

# one entry a run, in the order of design.json, with +test=NAME unless it has arguments of its own
BENCH_RUNS := workload natural stress stress_wide wide frames small odd_rows core_reset fabric_reset config full_width
BENCH_ARGS_stress := +test=stress +seed=1 +framing=ref_inside +framing_frame=1
BENCH_ARGS_stress_wide := +test=stress +case=wide +seed=7 +framing=cur_last
BENCH_ARGS_frames := +test=frames +case=edges+saturate+votes+stripes+slots
BENCH_ARGS_small := +test=small +framing=ref_last
BENCH_ARGS_odd_rows := +test=odd_rows +framing=cur_inside +framing_frame=1
BENCH_ARGS_core_reset := +test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last
bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)

# verdict of a run from its log $(1), name $(2) and exit status $(3)
bench_verdict = if [ $(3) -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then echo "$(2): pass"; \
  else grep -m1 'BENCH FAIL' $(1); echo "$(2): FAIL (exit status $(3)), see $(1)"; exit 1; fi

.PHONY: bench bench-verilator $(BENCH_RUNS:%=bench-run-%) $(BENCH_RUNS:%=bench-verilator-run-%)

$(BENCH_FILES): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench: $(BENCH_RUNS:%=bench-run-%)

$(BENCH_RUNS:%=bench-run-%): bench-run-%: $(BENCH_FILES)
	@$(call SIM_RUN,$(call bench_args,$*)) > $(BENCH_DIR)/sim.$*.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/sim.$*.log,$*,$$status)

$(BENCH_PROGRAM): $(BENCH_FILES)
	$(LINT_BUILD)

bench-verilator: $(BENCH_RUNS:%=bench-verilator-run-%)

$(BENCH_RUNS:%=bench-verilator-run-%): bench-verilator-run-%: $(BENCH_PROGRAM)
	@$(call LINT_RUN,$(call bench_args,$*)) > $(BENCH_DIR)/lint.$*.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/lint.$*.log,$*,$$status)
