# own checks of a layout database, for the flow to run after each stage
# run_check_timing comes from tools/checks_tools.mk, the libraries, layers and constraints from flow/config.mk

OWN_CHECK_DEF ?= $(BUILD)/place/$(DESIGN).def
OWN_CHECK_SPEF ?=
OWN_CHECK_SIGNOFF_SPEF ?=
OWN_CHECK_DIR ?= build/checks/own

# $(1) DEF, $(2) SPEFs or nothing, $(3) log; true only when the check ends on its pass line
# Each SPEF is timed in a session of its own, because the timer's annotation report cannot tell two parasitic sets apart.
# Each pass writes a sink table beside the log, and the tables are combined sink by sink. A pass that stops leaves no
# table, which fails the check.
insertion_delay_run = mkdir -p $(dir $(3)) && { test -f $(1) || { echo "insertion delay: no DEF at $(1)"; false; }; } && \
  { rm -f $(3) $(basename $(3)).pass*; tables=; index=0; \
  for spef in $(if $(strip $(2)),$(2),''); do index=$$((index + 1)); pass=$(basename $(3)).pass$$index; \
    tables="$$tables $$pass.txt"; \
    OWN_CHECK_DEF=$(1) OWN_CHECK_SPEF=$$spef OWN_CHECK_SINKS=$$pass.txt $(call run_check_timing,scripts/insertion_delay.tcl) \
      > $$pass.log 2>&1 || { echo "latency pass $$index stopped, see $$pass.log"; tail -n 2 $$pass.log; } >> $(3); \
  done; python3 scripts/insertion_delay.py $$tables >> $(3) 2>&1; status=$$?; cat $(3); \
  test $$status -eq 0 && tail -n 1 $(3) | grep -qx 'insertion delay: pass'; }

# $(1) DEF, $(2) SPEF or nothing, $(3) log; true only when the check ends on its pass line
reset_path_run = mkdir -p $(dir $(3)) && { test -f $(1) || { echo "reset path: no DEF at $(1)"; false; }; } && \
  { OWN_CHECK_DEF=$(1) OWN_CHECK_SPEF=$(2) $(call run_check_timing,scripts/reset_path.tcl) > $(3) 2>&1; \
  status=$$?; if grep -q '^paths from rst_core_n' $(3); then sed -n '/^paths from rst_core_n/,$$p' $(3); else tail -n 5 $(3); fi; \
  test $$status -eq 0 && tail -n 1 $(3) | grep -qx 'reset path: pass'; }

.PHONY: insertion-delay vt-mix reset-path own-checks-bad

# clk_core latency to every sink at the slow corner
insertion-delay:
	@if $(call insertion_delay_run,$(OWN_CHECK_DEF),$(OWN_CHECK_SPEF) $(OWN_CHECK_SIGNOFF_SPEF),$(OWN_CHECK_DIR)/insertion_delay.log); then :; \
	  else echo "insertion delay: FAIL on $(OWN_CHECK_DEF), see $(OWN_CHECK_DIR)/insertion_delay.log"; exit 1; fi

# rst_core_n through the synchronizer clears to the four handshake ports, at both corners
reset-path:
	@if $(call reset_path_run,$(OWN_CHECK_DEF),$(OWN_CHECK_SPEF),$(OWN_CHECK_DIR)/reset_path.log); then :; \
	  else echo "reset path: FAIL on $(OWN_CHECK_DEF), see $(OWN_CHECK_DIR)/reset_path.log"; exit 1; fi

# threshold flavors of the standard cells
vt-mix:
	python3 scripts/vt_mix.py $(OWN_CHECK_DEF)

# Each case holds a planted fault, so each check must fail on it, and for that reason. In the reset-path cases
# ref_tready runs through a chain of buffers across the die, and res_valid comes from a register that rst_core_n
# does not clear. In the extraction case the second SPEF gives the wire to the SRAM clock pin three times the first's
# resistance, which puts that pin over the cap, so the check passes on the first alone and must fail on both in
# either order. A named SPEF that is missing must fail the check too.
own-checks-bad:
	@mkdir -p $(OWN_CHECK_DIR)
	@if python3 scripts/vt_mix.py tests/cases/vt_mix_bad.def > $(OWN_CHECK_DIR)/vt_mix_bad.log; then \
	  echo "vt mix: the planted fault passed"; exit 1; fi
	@cat $(OWN_CHECK_DIR)/vt_mix_bad.log
	@grep -q '^FAIL SLVT' $(OWN_CHECK_DIR)/vt_mix_bad.log && grep -q '^FAIL RVT' $(OWN_CHECK_DIR)/vt_mix_bad.log
	@if $(call insertion_delay_run,tests/cases/insertion_bad.def,,$(OWN_CHECK_DIR)/insertion_bad.log); then \
	  echo "insertion delay: the planted fault passed"; exit 1; fi
	@grep -q '^FAIL 1 of 2 sinks over' $(OWN_CHECK_DIR)/insertion_bad.log
	@$(call insertion_delay_run,tests/cases/insertion_extractions.def,tests/cases/insertion_extractions_flow.spef,$(OWN_CHECK_DIR)/insertion_extractions_first.log) \
	  || { echo "insertion delay: the extraction case fails on its first SPEF alone"; exit 1; }
	@if $(call insertion_delay_run,tests/cases/insertion_extractions.def,tests/cases/insertion_extractions_flow.spef \
	  tests/cases/insertion_extractions_signoff.spef,$(OWN_CHECK_DIR)/insertion_extractions.log); then \
	  echo "insertion delay: the planted fault passed"; exit 1; fi
	@grep -qx 'FAIL 1 of 2 sinks over 350 ps' $(OWN_CHECK_DIR)/insertion_extractions.log
	@grep -q '^worst sink u_ram/clk, latest by extraction 2: ' $(OWN_CHECK_DIR)/insertion_extractions.log
	@grep -qx 'sinks latest by each extraction: 1 by extraction 1, 1 by extraction 2' $(OWN_CHECK_DIR)/insertion_extractions.log
	@if $(call insertion_delay_run,tests/cases/insertion_extractions.def,tests/cases/insertion_extractions_signoff.spef \
	  tests/cases/insertion_extractions_flow.spef,$(OWN_CHECK_DIR)/insertion_extractions_reversed.log); then \
	  echo "insertion delay: the planted fault passed"; exit 1; fi
	@grep -qx 'FAIL 1 of 2 sinks over 350 ps' $(OWN_CHECK_DIR)/insertion_extractions_reversed.log
	@grep -q '^worst sink u_ram/clk, latest by extraction 1: ' $(OWN_CHECK_DIR)/insertion_extractions_reversed.log
	@rm -f $(OWN_CHECK_DIR)/absent.spef
	@if $(call insertion_delay_run,tests/cases/insertion_extractions.def,tests/cases/insertion_extractions_flow.spef \
	  $(OWN_CHECK_DIR)/absent.spef,$(OWN_CHECK_DIR)/insertion_absent.log); then \
	  echo "insertion delay: a missing SPEF passed"; exit 1; fi
	@grep -qx 'latency pass 2 stopped, see $(OWN_CHECK_DIR)/insertion_absent.pass2.log' $(OWN_CHECK_DIR)/insertion_absent.log
	@grep -q '^FAIL cannot read the sink table $(OWN_CHECK_DIR)/insertion_absent.pass2.txt' $(OWN_CHECK_DIR)/insertion_absent.log
	@if $(call reset_path_run,tests/cases/reset_path_late.def,,$(OWN_CHECK_DIR)/reset_path_late.log); then \
	  echo "reset path: the planted fault passed"; exit 1; fi
	@grep -Eq '^FAIL ref_tready at the slow corner misses its bound by [0-9.]+ ps$$' $(OWN_CHECK_DIR)/reset_path_late.log
	@grep -Eq '^FAIL ref_tready at the fast corner misses its bound by [0-9.]+ ps$$' $(OWN_CHECK_DIR)/reset_path_late.log
	@test $$(grep -c '^FAIL ' $(OWN_CHECK_DIR)/reset_path_late.log) -eq 2
	@if $(call reset_path_run,tests/cases/reset_path_unreached.def,,$(OWN_CHECK_DIR)/reset_path_unreached.log); then \
	  echo "reset path: the planted fault passed"; exit 1; fi
	@grep -qx 'FAIL no path from rst_core_n to res_valid at the slow corner' $(OWN_CHECK_DIR)/reset_path_unreached.log
	@grep -qx 'FAIL no path from rst_core_n to res_valid at the fast corner' $(OWN_CHECK_DIR)/reset_path_unreached.log
	@grep -qx 'FAIL 6 of 8 paths timed' $(OWN_CHECK_DIR)/reset_path_unreached.log
	@echo "own checks: each fails on its planted faults, as it must"
