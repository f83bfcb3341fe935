# ----------------------------------------------------------------------------
# checks.mk
# Simulator runs of the scan shift and reset X checks
# ----------------------------------------------------------------------------

CHECK_SIM_LIMIT ?= 1800

.PHONY: scan-shift-sim reset-x-sim

# Each run leaves its log and exit code for the check that called it, which
# judges both, so a failed run does not stop make here.

# Gate-level netlist from X with the kit's models and no specify blocks
scan-shift-sim:
	@test -s $(SCAN_DIR)/sources.f || { echo "no file list in $(SCAN_DIR)"; exit 1; }
	rm -f $(SCAN_DIR)/sim.log $(SCAN_DIR)/sim.status
	timeout $(CHECK_SIM_LIMIT) $(POPPY) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify \
	    -f $(SCAN_DIR)/sources.f --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1; \
	    echo $$? > $(SCAN_DIR)/sim.status

# RTL in four states, with the kit's models for the clock gates and tie cells
reset-x-sim:
	@mkdir -p $(RESET_X_DIR)
	rm -f $(RESET_X_DIR)/sim.log $(RESET_X_DIR)/sim.status
	timeout $(CHECK_SIM_LIMIT) $(POPPY_SIM) --threads $(THREADS) $(RESET_X_RTL) $(wildcard rtl/macros/*.v) \
	    checks/reset_xcheck.sv --top reset_xcheck > $(RESET_X_DIR)/sim.log 2>&1; \
	    echo $$? > $(RESET_X_DIR)/sim.status
