# commands of the hand-off views and their read-back: Makefile (views) and tests/reset_check.mk

VIEW_TIMER := laypnr
VIEW_SIMULATOR := poppy
VIEW_THREADS ?= 4

# timer settings of every session that writes a timing model or reads one back
VIEW_TIMER_SETTINGS := tools/view_timer.tcl
export VIEW_TIMER_SETTINGS

# $(1): log, $(2): Tcl script of OpenROAD commands
run_view_layout = $(VIEW_TIMER) -threads $(VIEW_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1 \
  || { tail -20 $(1); exit 1; }

# four-state netlist simulation with the kit's cell models, zero delay; $(1) file list, $(2) top module, $(3) work folder
run_netlist_simulation = $(VIEW_SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(VIEW_THREADS) --cache $(3)/cache
