# testbench runs on the patched copy, in the simulator

# The copy's own tests/bench.mk runs from the project's root, where the cases lie, with its sources taken from the
# copy and every simulation on one thread. $(1): source folder, $(2): bench folder, $(3): targets
eco_bench = $(MAKE) --no-print-directory -f tools/bench_tools.mk -f $(1)/tests/bench.mk $(3) BENCH_DIR=$(2) \
  BENCH_SOURCES='$$(sort $$(wildcard $(1)/rtl/*.sv)) $$(sort $$(wildcard models/*.sv)) $(1)/tb/stream_source.sv $(1)/tb/shiojiri_me_tb.sv' \
  SIM_RUN='$$(call SIM_RUN_SINGLE,$$(BENCH_FILES),$$(BENCH_DIR)/cache,$$(1))'

ECO_BENCH_DIR := $(ECO_BUILD)/bench

.PHONY: eco-bench eco-bench-bad

eco-bench: $(ECO_DESIGN_JSON)
	@$(call eco_bench,$(ECO_SOURCE),$(ECO_BENCH_DIR),bench)

# planted faults of result bit 39 on the patched RTL, each with the runs that must fail and the failure they must give:
# the bit stuck at 0, taken from the flags at the port, and stored from the flags' next state
ECO_BENCH_FAULTS := stuck early next
ECO_BENCH_RUNS_stuck := small odd_rows
ECO_BENCH_FAILURE_stuck := BENCH FAIL framing 0 on result
ECO_BENCH_RUNS_early := stress odd_rows
ECO_BENCH_FAILURE_early := BENCH FAIL res_data changed while res_valid was high
ECO_BENCH_RUNS_next := core_reset
ECO_BENCH_FAILURE_next := which entered the empty buffer on the edge that took the wrong tlast
ECO_CI_STEPS += eco-bench-bad

eco-bench-bad: $(ECO_BENCH_FAULTS:%=eco-bench-bad-%)
	@echo "framing bench: every planted fault of result bit 39 fails, as it must"

eco-bench-bad-%: $(ECO_DESIGN_JSON)
	rm -rf $(ECO_BUILD)/bench_$*/source
	mkdir -p $(ECO_BUILD)/bench_$*/source/tests
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_BUILD)/bench_$*/source/
	cp $(ECO_SOURCE)/tests/bench.mk $(ECO_BUILD)/bench_$*/source/tests/
	patch -p1 -s -d $(ECO_BUILD)/bench_$*/source --no-backup-if-mismatch < tests/cases/framing_result_$*.patch
	@for run in $(ECO_BENCH_RUNS_$*); do \
	  if $(call eco_bench,$(ECO_BUILD)/bench_$*/source,$(ECO_BUILD)/bench_$*,bench-run-$$run) > /dev/null 2>&1; then \
	    echo "framing bench: the $* fault passed $$run"; exit 1; fi; \
	  grep -m1 -F '$(ECO_BENCH_FAILURE_$*)' $(ECO_BUILD)/bench_$*/sim.$$run.log \
	    || { echo "framing bench: the $* fault failed $$run otherwise"; exit 1; }; \
	done
