# ----------------------------------------------------------------------------
# hold.mk
# Hold-cell breakdown and hold-cell count check
# ----------------------------------------------------------------------------

HOLD_DIR         = $(BUILD)/checks/hold
HOLD_DB         ?= $(PNR_DIR)/6_route.odb
HOLD_SPEF       ?= $(ROUTED_SPEF)
HOLD_REPORT     ?= $(HOLD_DIR)/breakdown.txt
HOLD_LOG         = $(basename $(HOLD_REPORT)).log

# 30% below the 14,498 hold cells of release 1.0
HOLD_CELL_LIMIT ?= 10150

.PHONY: hold-breakdown check-hold-cells check-hold-cells-fault

# ============================================================================
# Breakdown
# ============================================================================

# The layout is read as it stands. It is no prerequisite, because its stamp
# would start the layout stages again. The flow's setup times on four
# threads, so the tool starts with as many.
hold-breakdown: THREADS = 4
hold-breakdown:
	@test -s $(HOLD_DB) || { echo "no layout in $(HOLD_DB)"; exit 1; }
	@test -s $(HOLD_SPEF) || { echo "no extraction in $(HOLD_SPEF)"; exit 1; }
	@mkdir -p $(HOLD_DIR) $(dir $(HOLD_REPORT))
	@rm -f $(HOLD_REPORT)
	@SDC=$(PNR_SDC) SHIFT_SDC=$(SHIFT_SDC) CHECK_FLOW=flow HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_REPORT=$(HOLD_REPORT) timeout 600 $(PNR_RUN) checks/hold_breakdown.tcl > $(HOLD_LOG) 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  hold_breakdown" $(HOLD_LOG); then \
	    grep -E "^FAIL" $(HOLD_LOG) || tail -5 $(HOLD_LOG); \
	    echo "hold breakdown failed (exit $$status), log in $(HOLD_LOG)"; exit 1; fi
	@cat $(HOLD_REPORT)

# ============================================================================
# Count
# ============================================================================

HOLD_CELLS = python3 checks/hold_cells.py

check-hold-cells:
	@test -s $(CHECKED_DEF) || { echo "no layout in $(CHECKED_DEF)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@$(HOLD_CELLS) $(CHECKED_DEF) --limit $(HOLD_CELL_LIMIT) > $(HOLD_DIR)/hold_cells.log 2>&1; status=$$?; \
	  cat $(HOLD_DIR)/hold_cells.log; \
	  test $$status -eq 0 && grep -q "^PASS  hold_cells" $(HOLD_DIR)/hold_cells.log

# A copy with enough hold cells added to pass the limit, at least 4,000, must
# fail on exactly the original count plus those cells. A copy whose
# COMPONENTS count is one too high must stop the check as malformed.
HOLD_FAULT_DIR = $(HOLD_DIR)/fault

check-hold-cells-fault:
	@test -s $(CHECKED_DEF) || { echo "no layout in $(CHECKED_DEF)"; exit 1; }
	@mkdir -p $(HOLD_FAULT_DIR)
	@$(HOLD_CELLS) $(CHECKED_DEF) > $(HOLD_FAULT_DIR)/original.log 2>&1 \
	  || { cat $(HOLD_FAULT_DIR)/original.log; exit 1; }
	@found=$$(sed -n 's/^INFO  hold_cells \([0-9]*\), no limit given$$/\1/p' $(HOLD_FAULT_DIR)/original.log); \
	  test -n "$$found" || { echo "no hold-cell count in $(HOLD_FAULT_DIR)/original.log"; exit 1; }; \
	  added=$$(( $(HOLD_CELL_LIMIT) + 1 - found )); if [ $$added -lt 4000 ]; then added=4000; fi; \
	  echo "python3 checks/damage_def.py --add-hold-cells $$added $(CHECKED_DEF) $(HOLD_FAULT_DIR)/added.def"; \
	  python3 checks/damage_def.py --add-hold-cells $$added $(CHECKED_DEF) $(HOLD_FAULT_DIR)/added.def || exit 1; \
	  $(HOLD_CELLS) $(HOLD_FAULT_DIR)/added.def --limit $(HOLD_CELL_LIMIT) > $(HOLD_FAULT_DIR)/added.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO)" $(HOLD_FAULT_DIR)/added.log; \
	  expected="FAIL  hold_cells $$(( found + added )) > $(HOLD_CELL_LIMIT)"; \
	  test $$status -eq 1 && grep -qx "$$expected" $(HOLD_FAULT_DIR)/added.log \
	  || { echo "hold-cell check did not count the $$added added hold cells"; exit 1; }
	python3 checks/damage_def.py --miscount-components $(CHECKED_DEF) $(HOLD_FAULT_DIR)/miscounted.def
	@$(HOLD_CELLS) $(HOLD_FAULT_DIR)/miscounted.def --limit $(HOLD_CELL_LIMIT) > $(HOLD_FAULT_DIR)/miscounted.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO)" $(HOLD_FAULT_DIR)/miscounted.log; \
	  test $$status -eq 2 && grep -q "^FAIL  hold_cells .*COMPONENTS gives" $(HOLD_FAULT_DIR)/miscounted.log \
	  || { echo "hold-cell check did not stop on the miscounted COMPONENTS section"; exit 1; }
	@echo "hold-cell check caught the added hold cells and the miscounted DEF"
