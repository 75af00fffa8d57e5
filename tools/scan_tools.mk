# commands of the scan shift simulation: tests/scan_shift.mk

SCAN_SIMULATOR := poppy
SCAN_THREADS ?= 4

# four-state, zero delay, compiled and run in one step; $(1) file list, $(2) work folder, $(3) plusargs
run_scan_simulation = $(SCAN_SIMULATOR) sim -f $(1) --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads $(SCAN_THREADS) --cache $(2)/cache $(3)
