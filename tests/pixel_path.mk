# unit testbench of the pixel path: window, alignment networks, current store and SAD array,
# built at several position counts
# SIM_RUN, SIM_PARAMETER, LINT_BUILD and LINT_RUN come from the tools' make include

PIXEL_DIR := build/pixel
PIXEL_POSITIONS := 5 9 11 15
PIXEL_SOURCES := rtl/clock_gate.sv models/ICGx1_ASAP7_75t_R.sv rtl/sram_window_bank.sv rtl/sram_current.sv \
  models/fakeram7_256x256.sv models/fakeregfile_64x64.sv rtl/window.sv rtl/align.sv rtl/current_store.sv rtl/sad.sv \
  tests/pixel_path_tb.sv

# The position count is a parameter of the hardware, so each count gets its own file list and build.
PIXEL_SIM_RUNS := $(PIXEL_POSITIONS:%=pixel-test-P%)
PIXEL_LINT_RUNS := $(PIXEL_POSITIONS:%=pixel-test-verilator-P%)

# a run passes when it exits cleanly and its closing line counts no failure; $(1) log, $(2) run, $(3) exit status
pixel_verdict = if [ $(3) -eq 0 ] && tail -n 5 $(1) | grep -q '^pixel_P[0-9]*: [0-9]* passed, 0 failed$$'; then \
  grep '^pixel_P' $(1) | sed 's/^pixel_P[0-9]*:/$(2):/'; else grep -m3 -i -E 'error|fail' $(1); echo "$(2): FAIL, see $(1)"; exit 1; fi

.PHONY: pixel-test pixel-test-verilator pixel-vectors $(PIXEL_SIM_RUNS) $(PIXEL_LINT_RUNS)

pixel-test: $(PIXEL_SIM_RUNS) $(PIXEL_LINT_RUNS)

pixel-test-verilator: $(PIXEL_LINT_RUNS)

$(PIXEL_POSITIONS:%=$(PIXEL_DIR)/P%/files.f): $(PIXEL_DIR)/P%/files.f: $(PIXEL_SOURCES)
	mkdir -p $(dir $@)
	printf '%s\n' $(call SIM_PARAMETER,POSITIONS,$*) $(PIXEL_SOURCES) > $@

pixel-test-P% pixel-test-verilator-P%: BENCH_TOP = pixel_path_tb
pixel-test-P% pixel-test-verilator-P%: BENCH_DIR = $(PIXEL_DIR)/P$*
pixel-test-P% pixel-test-verilator-P%: BENCH_FILES = $(BENCH_DIR)/files.f
pixel-test-P% pixel-test-verilator-P%: BENCH_PROGRAM = $(BENCH_DIR)/obj/pixel_path_tb

$(PIXEL_SIM_RUNS): pixel-test-P%: $(PIXEL_DIR)/P%/files.f
	@$(call SIM_RUN,) > $(BENCH_DIR)/sim.log 2>&1; status=$$?; \
	  $(call pixel_verdict,$(BENCH_DIR)/sim.log,$@,$$status)

$(PIXEL_LINT_RUNS): pixel-test-verilator-P%: $(PIXEL_DIR)/P%/files.f
	@$(LINT_BUILD)
	@$(call LINT_RUN,) > $(BENCH_DIR)/lint.log 2>&1; status=$$?; \
	  $(call pixel_verdict,$(BENCH_DIR)/lint.log,$@,$$status)

# writes the vectors in tests/cases again, from the specification's definition of the SAD
pixel-vectors:
	python3 tests/generate_pixel_vectors.py
