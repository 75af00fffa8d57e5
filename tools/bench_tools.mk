# testbench commands for tests/bench.mk, each taking a run's plusargs as $(1)

SIMULATOR := poppy
VERILATOR := verilator

# compiles and runs in one step, in four states
SIM_RUN = $(SIMULATOR) sim -f $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --cache $(BENCH_DIR)/cache $(1)

# built once as signoff builds it, then run for each entry
LINT_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module $(BENCH_TOP) --Mdir $(dir $(BENCH_PROGRAM)) -o $(notdir $(BENCH_PROGRAM)) -j 8 -f $(BENCH_FILES) \
  > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
LINT_RUN = $(BENCH_PROGRAM) +verilator+seed+1 $(1)

# a parameter of the top, as a line of a file list that both simulators read; $(1) name, $(2) value
SIM_PARAMETER = -pvalue+$(1)=$(2)

# on one thread, for a long run beside other jobs; $(1) file list, $(2) cache folder, $(3) plusargs
SIM_RUN_SINGLE = $(SIMULATOR) sim -f $(1) --top $(BENCH_TOP) --timescale 1ns/1ps --cache $(2) --threads 1 --build-threads 1 $(3)
