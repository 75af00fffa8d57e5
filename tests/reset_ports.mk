# core reset in mid-transfer at the four handshakes, on the RTL or on a patched copy of it
# run_check_simulation comes from tools/checks_tools.mk

RESET_PORTS_DIR ?= build/checks/reset_ports
RESET_PORTS_MODELS := $(sort $(wildcard models/*.sv))
RESET_PORTS_SECONDS ?= 300

# $(1) work folder, $(2) design files; true only for a run that ends cleanly on a count with no failure
reset_ports_run = mkdir -p $(1) && printf '%s\n' $(2) tests/reset_ports_tb.sv > $(1)/files.f && \
  { timeout $(RESET_PORTS_SECONDS) $(call run_check_simulation,$(1)/files.f,reset_ports_tb,$(1)) > $(1)/sim.log 2>&1; \
  status=$$?; grep '^reset_ports_tb: [0-9]* passed' $(1)/sim.log; \
  test $$status -eq 0 && tail -n 3 $(1)/sim.log | grep -q '^reset_ports_tb: [1-9][0-9]* passed, 0 failed$$'; }

.PHONY: reset-ports reset-ports-bad

reset-ports:
	@if $(call reset_ports_run,$(RESET_PORTS_DIR),$(sort $(wildcard rtl/*.sv)) $(RESET_PORTS_MODELS)); \
	  then echo "reset ports: pass"; \
	  else grep -m5 'FAIL' $(RESET_PORTS_DIR)/sim.log; echo "reset ports: FAIL, see $(RESET_PORTS_DIR)/sim.log"; exit 1; fi

# The patched copy gates a ready output with the registered core reset alone, so a transfer on the first edge of
# the reset is still taken. The test must fail on it and name that port and edge.
RESET_PORTS_BAD_DIR := $(RESET_PORTS_DIR)-bad
RESET_PORTS_BAD_PATCH := tests/cases/reset_ports_registered.patch
RESET_PORTS_BAD_FAILURE := cur_tvalid and cur_tready both high at edge 1 after rst_core_n fell

reset-ports-bad:
	@rm -rf $(RESET_PORTS_BAD_DIR)/source
	@mkdir -p $(RESET_PORTS_BAD_DIR)/source
	@cp -r rtl $(RESET_PORTS_BAD_DIR)/source/
	@patch -p1 -s -d $(RESET_PORTS_BAD_DIR)/source --no-backup-if-mismatch < $(RESET_PORTS_BAD_PATCH)
	@if $(call reset_ports_run,$(RESET_PORTS_BAD_DIR),$(patsubst rtl/%,$(RESET_PORTS_BAD_DIR)/source/rtl/%,$(sort $(wildcard rtl/*.sv))) \
	  $(RESET_PORTS_MODELS)); then echo "reset ports: the planted fault passed"; exit 1; fi
	@grep -m1 -F '$(RESET_PORTS_BAD_FAILURE)' $(RESET_PORTS_BAD_DIR)/sim.log \
	  || { echo "reset ports: the planted fault failed for another reason, see $(RESET_PORTS_BAD_DIR)/sim.log"; exit 1; }
	@echo "reset ports: fails on the planted fault, as it must"
