# commands of the project's own checks: tests/reset_check.mk and tests/own_checks.mk

CHECK_SIMULATOR := poppy
CHECK_TIMER := laypnr
CHECK_THREADS ?= 4

# four-state simulation, compiled and run in one step; $(1) file list, $(2) top module, $(3) work folder
run_check_simulation = $(CHECK_SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS) \
  --cache $(3)/cache

# a Tcl script of OpenROAD commands; $(1) script
run_check_timing = $(CHECK_TIMER) -threads $(CHECK_THREADS) -no_splash -exit $(1)
