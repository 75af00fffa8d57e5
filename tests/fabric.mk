# unit testbench of the reset synchronizer, the register file and the crossings
# SIM_RUN, LINT_BUILD and LINT_RUN come from the tools' make include

FABRIC_DIR := build/fabric
FABRIC_SOURCES := rtl/clock_gate.sv models/ICGx1_ASAP7_75t_R.sv rtl/reset_sync.sv rtl/reset_synchronizer.sv \
  rtl/register_file.sv rtl/config_sync.sv tests/fabric_tb.sv

# Each test runs twice: with the synchronizer as built, and with every crossing as late as its delay bound allows.
FABRIC_SYNCHRONIZER_plain := rtl/synchronizer.sv
FABRIC_SYNCHRONIZER_late := tests/late_synchronizer.sv
FABRIC_TARGETS := fabric-test-plain fabric-test-late fabric-test-verilator-plain fabric-test-verilator-late \
  fabric-test-stopped-clock-plain fabric-test-stopped-clock-late

# Power-up runs, each its own simulation because power-up happens only at time 0: one clock starts late, from a
# random state of every register that no reset reaches before the first edges. In the chosen states clk_core starts
# late and the engine side powers up as if it were running.
FABRIC_LATE_CLOCKS := fabric core
FABRIC_SEEDS := 1 2 3 4
FABRIC_POWER_UP_STATES := engine_running

# a run passes when it exits cleanly and its closing line counts some checks and no failure; $(1) log, $(2) run,
# $(3) exit status
fabric_verdict = if [ $(3) -eq 0 ] && tail -n 5 $(1) | grep -q '^fabric_tb: [1-9][0-9]* passed, 0 failed$$'; then \
  grep '^fabric_tb:' $(1) | sed 's/^fabric_tb:/$(2):/'; else grep -m3 -i error $(1); echo "$(2): FAIL, see $(1)"; exit 1; fi

.PHONY: fabric-test fabric-test-verilator fabric-test-stopped-clock $(FABRIC_TARGETS)

fabric-test: fabric-test-plain fabric-test-late

fabric-test-verilator: fabric-test-verilator-plain fabric-test-verilator-late

$(FABRIC_DIR)/plain/files.f $(FABRIC_DIR)/late/files.f: $(FABRIC_DIR)/%/files.f: $(FABRIC_SOURCES) \
  $(FABRIC_SYNCHRONIZER_plain) $(FABRIC_SYNCHRONIZER_late)
	mkdir -p $(dir $@)
	printf '%s\n' $(FABRIC_SYNCHRONIZER_$*) $(FABRIC_SOURCES) > $@

fabric-test-plain fabric-test-verilator-plain fabric-test-stopped-clock-plain: $(FABRIC_DIR)/plain/files.f
fabric-test-late fabric-test-verilator-late fabric-test-stopped-clock-late: $(FABRIC_DIR)/late/files.f

$(FABRIC_TARGETS): BENCH_TOP = fabric_tb
$(FABRIC_TARGETS): BENCH_DIR = $(FABRIC_DIR)/$(lastword $(subst -, ,$@))
$(FABRIC_TARGETS): BENCH_FILES = $(BENCH_DIR)/files.f
$(FABRIC_TARGETS): BENCH_PROGRAM = $(BENCH_DIR)/obj/fabric_tb

fabric-test-plain fabric-test-late:
	@$(call SIM_RUN,) > $(BENCH_DIR)/sim.log 2>&1; status=$$?; \
	  $(call fabric_verdict,$(BENCH_DIR)/sim.log,$@,$$status)
	@$(foreach clock,$(FABRIC_LATE_CLOCKS),$(foreach seed,$(FABRIC_SEEDS), \
	  $(call SIM_RUN,+late_clock=$(clock) +power_up_seed=$(seed)) > $(BENCH_DIR)/power_up_$(clock)_$(seed).log 2>&1; \
	  status=$$?; $(call fabric_verdict,$(BENCH_DIR)/power_up_$(clock)_$(seed).log,$@ clk_$(clock) late seed $(seed),$$status);))
	@$(foreach state,$(FABRIC_POWER_UP_STATES), \
	  $(call SIM_RUN,+late_clock=core +power_up_state=$(state)) > $(BENCH_DIR)/power_up_core_$(state).log 2>&1; \
	  status=$$?; $(call fabric_verdict,$(BENCH_DIR)/power_up_core_$(state).log,$@ clk_core late $(state),$$status);)

fabric-test-verilator-plain fabric-test-verilator-late:
	@$(LINT_BUILD)
	@$(call LINT_RUN,) > $(BENCH_DIR)/lint.log 2>&1; status=$$?; \
	  $(call fabric_verdict,$(BENCH_DIR)/lint.log,$@,$$status)
	@$(foreach clock,$(FABRIC_LATE_CLOCKS),$(foreach seed,$(FABRIC_SEEDS), \
	  $(call LINT_RUN,+late_clock=$(clock) +power_up_seed=$(seed)) > $(BENCH_DIR)/lint_power_up_$(clock)_$(seed).log 2>&1; \
	  status=$$?; $(call fabric_verdict,$(BENCH_DIR)/lint_power_up_$(clock)_$(seed).log,$@ clk_$(clock) late seed $(seed),$$status);))
	@$(foreach state,$(FABRIC_POWER_UP_STATES), \
	  $(call LINT_RUN,+late_clock=core +power_up_state=$(state)) > $(BENCH_DIR)/lint_power_up_core_$(state).log 2>&1; \
	  status=$$?; $(call fabric_verdict,$(BENCH_DIR)/lint_power_up_core_$(state).log,$@ clk_core late $(state),$$status);)

# runs a case that the design does not meet while clk_core is stopped, outside fabric-test
fabric-test-stopped-clock:
	@$(MAKE) --no-print-directory -k fabric-test-stopped-clock-plain fabric-test-stopped-clock-late

fabric-test-stopped-clock-plain fabric-test-stopped-clock-late:
	@$(call SIM_RUN,+stopped_clock=1) > $(BENCH_DIR)/stopped_clock.log 2>&1; status=$$?; \
	  $(call fabric_verdict,$(BENCH_DIR)/stopped_clock.log,$@,$$status)
