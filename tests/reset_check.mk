# four-state reset check of the control outputs, on the RTL or on a netlist given in RESET_CHECK_DESIGN
# run_check_simulation comes from tools/checks_tools.mk, run_netlist_simulation from tools/views_tools.mk

RESET_CHECK_DIR ?= build/checks/reset
RESET_CHECK_DESIGN ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
RESET_CHECK_SECONDS ?= 600

# $(1) work folder, $(2) design files, $(3) simulation command if not the RTL's; true only for a run that ends
# cleanly on a count with no failure
reset_check_run = mkdir -p $(1) && printf '%s\n' $(2) tests/reset_x_tb.sv > $(1)/files.f && \
  { timeout $(RESET_CHECK_SECONDS) $(call $(or $(3),run_check_simulation),$(1)/files.f,reset_x_tb,$(1)) > $(1)/sim.log 2>&1; \
  status=$$?; grep '^reset_x_tb:' $(1)/sim.log; \
  test $$status -eq 0 && tail -n 3 $(1)/sim.log | grep -q '^reset_x_tb: [1-9][0-9]* passed, 0 failed$$'; }

.PHONY: reset-check reset-check-bad reset-check-netlist

reset-check:
	@if $(call reset_check_run,$(RESET_CHECK_DIR),$(RESET_CHECK_DESIGN)); then echo "reset check: pass"; \
	  else tail -n 3 $(RESET_CHECK_DIR)/sim.log; echo "reset check: FAIL, see $(RESET_CHECK_DIR)/sim.log"; exit 1; fi

# The synchronizers of this case never reset the engine, so the check must fail on it with unknown outputs.
RESET_CHECK_BAD_DIR := $(RESET_CHECK_DIR)-bad

reset-check-bad:
	@if $(call reset_check_run,$(RESET_CHECK_BAD_DIR),$(filter-out rtl/reset_synchronizer.sv,$(RESET_CHECK_DESIGN)) \
	  tests/cases/reset_synchronizer_stuck.sv); then echo "reset check: the planted fault passed"; exit 1; fi
	@grep -q 'is unknown' $(RESET_CHECK_BAD_DIR)/sim.log \
	  || { echo "reset check: the planted fault failed for another reason, see $(RESET_CHECK_BAD_DIR)/sim.log"; exit 1; }
	@echo "reset check: fails on the planted fault, as it must"

# The same check on the final netlist with the kit's cell models, because simulation of the RTL is optimistic
# about x. The cell copies are those of the scan shift test.
RESET_NETLIST ?= $(BUILD)/final/$(DESIGN).v
RESET_NETLIST_DIR ?= build/checks/reset_netlist
RESET_NETLIST_SECONDS ?= 1800

reset-check-netlist: RESET_CHECK_SECONDS = $(RESET_NETLIST_SECONDS)
reset-check-netlist:
	@test -f $(RESET_NETLIST) || { echo "reset check: no netlist at $(RESET_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory $(SCAN_CELL_COPIES)
	@if $(call reset_check_run,$(RESET_NETLIST_DIR),$(SCAN_CELL_COPIES) $(SCAN_MACRO_MODELS) $(RESET_NETLIST),run_netlist_simulation); \
	  then echo "reset check on the netlist: pass"; \
	  else tail -n 3 $(RESET_NETLIST_DIR)/sim.log; echo "reset check on the netlist: FAIL, see $(RESET_NETLIST_DIR)/sim.log"; exit 1; fi
