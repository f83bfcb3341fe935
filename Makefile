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
