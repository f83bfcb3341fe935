# ----------------------------------------------------------------------------
# Makefile
# Build entry points of the equalizer engine
# ----------------------------------------------------------------------------

TOP       ?= dfe_engine
BUILD     ?= build

# Macro simulation models stay out of synthesis.
RTL_FILES ?= $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*.sv rtl/*/*.sv)))

SYN_DIR     ?= $(BUILD)/syn
SYN_SDC     ?= constraints/func.sdc
SYN_NETLIST  = $(SYN_DIR)/$(TOP).v

NETLIST   ?= $(SYN_NETLIST)

.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all elab synth equivalence
all: synth

# ============================================================================
# RTL
# ============================================================================

elab: $(BUILD)/elab/elab.log

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYN_NETLIST) $(SYN_DIR)/counts.rpt
	@cat $(SYN_DIR)/counts.rpt

# ============================================================================
# Equivalence
# ============================================================================

equivalence: $(EQ_DIR)/pass
	@echo "equivalent: $(NETLIST)"

# ============================================================================
# Register-file views
# ============================================================================

# Copies of the platform's Liberty that count the macros' power as the
# specification does; timing and pins are unchanged
VIEW_DIR    = $(BUILD)/views
MACRO_VIEWS = $(VIEW_DIR)/fakeregfile_64x64.lib $(VIEW_DIR)/fakeregfile_128x64.lib

.PHONY: views
views: $(MACRO_VIEWS)

$(VIEW_DIR)/%.lib: flow/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	python3 flow/macro_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

-include eco/eco.mk
-include flow/flow.mk
-include checks/exceptions.mk
-include flow/handoff.mk
-include checks/checks.mk
-include checks/hold.mk
-include flow/leakage.mk
-include checks/release.mk
-include flow/metal_eco.mk
-include flow/grade.mk

# ============================================================================
# Documents
# ============================================================================

# Placement pictures by unit and of the hold cells, drawn from the final
# layout unless UNIT_IMAGE_DEF names another DEF
UNIT_IMAGE_DEF ?= $(FINAL_DEF)
UNIT_IMAGES     = doc/placement_units.png doc/placement_hold_cells.png
PICTURE_TOOL   ?= klayout

$(UNIT_IMAGES) &: flow/unit_image.py $(UNIT_IMAGE_DEF)
	@mkdir -p $(BUILD)/pictures
	timeout 300 $(PICTURE_TOOL) -zz -r flow/unit_image.py -rd def_file=$(UNIT_IMAGE_DEF) -rd lef_files="$(GDS_LEFS)" \
	  -rd units_png=doc/placement_units.png -rd hold_png=doc/placement_hold_cells.png \
	  > $(BUILD)/pictures/unit_image.log 2>&1 || { tail -20 $(BUILD)/pictures/unit_image.log; rm -f $(UNIT_IMAGES); exit 1; }
	@grep "^unit_image:" $(BUILD)/pictures/unit_image.log

# Static IR-drop maps, before the drop ECO from the block's whole sign-off
# run on the routed layout, after it from the ECO's own run
IR_BEFORE ?= $(BUILD)/signoff/dfe_engine/ir
IR_AFTER  ?= $(BUILD)/signoff/dfe_engine_ir_eco/ir

doc/ir_VDD_before_eco.png doc/ir_VSS_before_eco.png &: flow/ir_map.py $(IR_BEFORE)/VDD.voltage.csv $(IR_BEFORE)/VSS.voltage.csv
	python3 flow/ir_map.py $(IR_BEFORE)/VDD.voltage.csv doc/ir_VDD_before_eco.png --rail VDD --bin 0.5
	python3 flow/ir_map.py $(IR_BEFORE)/VSS.voltage.csv doc/ir_VSS_before_eco.png --rail VSS --bin 0.5

doc/ir_VDD_after_eco.png doc/ir_VSS_after_eco.png &: flow/ir_map.py $(IR_AFTER)/VDD.voltage.csv $(IR_AFTER)/VSS.voltage.csv
	python3 flow/ir_map.py $(IR_AFTER)/VDD.voltage.csv doc/ir_VDD_after_eco.png --rail VDD --bin 0.5
	python3 flow/ir_map.py $(IR_AFTER)/VSS.voltage.csv doc/ir_VSS_after_eco.png --rail VSS --bin 0.5
