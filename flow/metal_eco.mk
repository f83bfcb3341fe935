# ----------------------------------------------------------------------------
# metal_eco.mk
# Metal-only ECO on spare cells, its GDS, picture and check
# ----------------------------------------------------------------------------

METAL_PATCH     ?= eco/metal_patch.tcl
METAL_ECO_DB     = $(PNR_DIR)/8_metal_eco.odb
METAL_ECO_DEF    = $(PNR_DIR)/8_metal_eco.def
METAL_ECO_SPEF   = $(PNR_DIR)/8_metal_eco.spef
METAL_ECO_RPT    = $(PNR_DIR)/8_metal_eco.rpt
METAL_ECO_GDS    = $(PNR_DIR)/8_final.gds
METAL_ECO_PNG   ?= doc/metal_eco_spares.png
METAL_ECO_START ?= $(FINAL_DEF)
METAL_ECO_DIR    = $(LAYOUT_CHECKS)/metal_eco
METAL_ECO_CHECK  = python3 checks/metal_eco_check.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-eco check-metal-eco check-metal-eco-fault

metal-eco: $(METAL_ECO_DEF) $(METAL_ECO_GDS)

# ============================================================================
# Stage and GDS
# ============================================================================

# A metal-only patch in eco/ on the final layout. No fix is open, so the
# patch is absent and make signoff does not call the stage.
$(eval $(call stamp_rule,8_metal_eco,flow/metal_eco.tcl $(METAL_PATCH) $(FLOW_COMMON) $(FINAL_DB)))
$(METAL_ECO_DB) $(METAL_ECO_DEF) $(METAL_ECO_SPEF) $(METAL_ECO_RPT) &: private PNR_ENV += METAL_PATCH=$(METAL_PATCH)
$(METAL_ECO_DB) $(METAL_ECO_DEF) $(METAL_ECO_SPEF) $(METAL_ECO_RPT) &: $(PNR_DIR)/8_metal_eco.inputs
	$(call run_stage,flow/metal_eco.tcl,8_metal_eco,$(METAL_ECO_DB) $(METAL_ECO_DEF) $(METAL_ECO_SPEF) $(METAL_ECO_RPT))
	@grep -E "^metal eco:" $(METAL_ECO_RPT)
	@sed -n '/^check  /,/^$$/p' $(METAL_ECO_RPT)

$(eval $(call gds_rule,8_gds,$(METAL_ECO_DEF),$(METAL_ECO_GDS)))

# ============================================================================
# Picture
# ============================================================================

$(METAL_ECO_PNG): flow/metal_eco_image.py $(METAL_ECO_DEF) $(METAL_ECO_RPT)
	@mkdir -p $(BUILD)/pictures
	timeout 300 $(PICTURE_TOOL) -zz -r flow/metal_eco_image.py -rd def_file=$(METAL_ECO_DEF) -rd report=$(METAL_ECO_RPT) \
	  -rd lef_files="$(GDS_LEFS)" -rd png=$@ > $(BUILD)/pictures/metal_eco_image.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/metal_eco_image.log; rm -f $@; exit 1; }
	@grep "^metal_eco_image:" $(BUILD)/pictures/metal_eco_image.log

# ============================================================================
# Check against the start layout
# ============================================================================

# Cells, wires and vias above M5 and the wiring of every net whose
# connections the patch leaves alone must be those of the start layout.
check-metal-eco: $(METAL_ECO_DEF)
	@mkdir -p $(METAL_ECO_DIR)
	@timeout 600 $(METAL_ECO_CHECK) $(METAL_ECO_START) $(METAL_ECO_DEF) > $(METAL_ECO_DIR)/check.log 2>&1; status=$$?; \
	  cat $(METAL_ECO_DIR)/check.log; \
	  test $$status -eq 0 && grep -qx "METAL ECO PASS" $(METAL_ECO_DIR)/check.log

# A copy with one cell moved, one wire above M5 shifted, one other net's
# wire changed and one patched net's old wiring put back must fail on the
# three items, each naming what was planted. A copy cut short inside NETS
# must stop the check as unreadable.
check-metal-eco-fault: $(METAL_ECO_DEF)
	@mkdir -p $(METAL_ECO_DIR)
	python3 checks/metal_eco_damage.py $(METAL_ECO_START) $(METAL_ECO_DEF) $(METAL_ECO_DIR)/damaged.def \
	  > $(METAL_ECO_DIR)/planted.txt
	@cat $(METAL_ECO_DIR)/planted.txt
	@timeout 600 $(METAL_ECO_CHECK) $(METAL_ECO_START) $(METAL_ECO_DIR)/damaged.def > $(METAL_ECO_DIR)/damaged.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|METAL ECO)" $(METAL_ECO_DIR)/damaged.log; \
	  missed=0; while read item name; do \
	    grep "^FAIL  $$item " $(METAL_ECO_DIR)/damaged.log | grep -qF -- "$$name" || missed=1; \
	  done < $(METAL_ECO_DIR)/planted.txt; \
	  test $$status -eq 1 && test "$$(grep -c '^FAIL' $(METAL_ECO_DIR)/damaged.log)" -eq 3 && test $$missed -eq 0 \
	  || { echo "metal ECO check did not catch the damaged layout"; exit 1; }
	@head -c $$(( $$(stat -c %s $(METAL_ECO_DEF)) * 9 / 10 )) $(METAL_ECO_DEF) > $(METAL_ECO_DIR)/truncated.def
	@timeout 600 $(METAL_ECO_CHECK) $(METAL_ECO_START) $(METAL_ECO_DIR)/truncated.def > $(METAL_ECO_DIR)/truncated.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|METAL ECO)" $(METAL_ECO_DIR)/truncated.log; \
	  test $$status -eq 1 && grep -q "^FAIL  read " $(METAL_ECO_DIR)/truncated.log \
	  || { echo "metal ECO check did not stop on the cut layout"; exit 1; }
	@echo "metal ECO check caught the damaged and the cut layout"
