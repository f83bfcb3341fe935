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

.PHONY: all elab synth eqcheck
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

eqcheck: $(EQ_DIR)/pass
	@echo "equivalent: $(NETLIST)"

-include flow/flow.mk
-include checks/checks.mk

# ============================================================================
# Documents
# ============================================================================

# The README's picture: the placed layout with the straps and upper routing
# layers hidden, so that outline, macros and keep-out show
README_IMAGE_HIDE = Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/V4 Layers/V5 Layers/V6

doc/layout.png: flow/image.tcl flow/kit.tcl $(PNR_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/4_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	  IMAGE_HIDE="$(README_IMAGE_HIDE)" timeout 600 openroad -no_splash -exit flow/image.tcl \
	  > $(BUILD)/layout_image.log 2>&1 || { tail -20 $(BUILD)/layout_image.log; rm -f $@; exit 1; }
