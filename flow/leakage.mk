# ----------------------------------------------------------------------------
# leakage.mk
# Leakage power of the final or the routed layout
# ----------------------------------------------------------------------------

LEAKAGE_DEF    ?= $(FINAL_DEF)
LEAKAGE_CORNER ?= slow
LEAKAGE_DIR     = $(BUILD)/checks/leakage
LEAKAGE_LOG     = $(LEAKAGE_DIR)/$(LEAKAGE_CORNER)_$(notdir $(basename $(LEAKAGE_DEF))).log

.PHONY: leakage leakage-routed

# The power engine weighs every cell's state-dependent tables, which takes
# a few minutes on the whole layout.
leakage: $(LEAKAGE_DEF)
	@mkdir -p $(LEAKAGE_DIR)
	@LEAKAGE_DEF=$(LEAKAGE_DEF) LEAKAGE_CORNER=$(LEAKAGE_CORNER) \
	  timeout 1200 $(OPENROAD) -no_splash -exit flow/leakage.tcl > $(LEAKAGE_LOG) 2>&1; status=$$?; \
	  grep -E "^(leakage|FAIL)" $(LEAKAGE_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q "^leakage_[a-z]*_mw " $(LEAKAGE_LOG) \
	    || ! grep -q "^leakage_[a-z]*_without_spares_mw " $(LEAKAGE_LOG); then \
	    echo "leakage failed (exit $$status), log in $(LEAKAGE_LOG)"; exit 1; fi

leakage-routed:
	@$(MAKE) --no-print-directory leakage LEAKAGE_DEF=$(ROUTED_DEF)
