# a frame of 480 x 35 blocks, more than 16,384, generated into build/ and run in the simulator outside CI
# SIM_RUN_SINGLE and SIM_PARAMETER come from tools/bench_tools.mk

LONG_RUN_DIR := build/long_run
LONG_RUN_CASE := $(LONG_RUN_DIR)/long_run
LONG_RUN_FILES := $(LONG_RUN_DIR)/files.f
LONG_RUN_ARGS := +test=full_width +case=long_run +cases=$(LONG_RUN_DIR) +period_ns=$(BENCH_PERIOD)

# 391,680 reference beats, 268,800 current rows and 16,800 blocks, each with one entry to spare
LONG_RUN_SIZES := MAX_REF_BEATS=391681 MAX_CUR_ROWS=268801 MAX_BLOCKS=16801

.PHONY: long-run

$(LONG_RUN_CASE)/res.hex: tests/generate_cases.py model/shiojiri_me_model.py
	mkdir -p $(LONG_RUN_DIR)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/generate_cases.py --output $(LONG_RUN_DIR) long_run \
	  > $(LONG_RUN_DIR)/generate.log 2>&1 || { tail -5 $(LONG_RUN_DIR)/generate.log; exit 1; }

$(LONG_RUN_FILES): $(BENCH_SOURCES) tests/long_run.mk
	mkdir -p $(LONG_RUN_DIR)
	printf '%s\n' $(foreach size,$(LONG_RUN_SIZES),$(call SIM_PARAMETER,$(word 1,$(subst =, ,$(size))),$(word 2,$(subst =, ,$(size))))) \
	  $(BENCH_SOURCES) > $@

long-run: $(LONG_RUN_FILES) $(LONG_RUN_CASE)/res.hex
	@$(call SIM_RUN_SINGLE,$(LONG_RUN_FILES),$(LONG_RUN_DIR)/cache,$(LONG_RUN_ARGS)) > $(LONG_RUN_DIR)/sim.log 2>&1; status=$$?; \
	  $(call bench_verdict,$(LONG_RUN_DIR)/sim.log,long-run,$$status)
