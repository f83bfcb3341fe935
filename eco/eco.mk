# ----------------------------------------------------------------------------
# eco.mk
# Patched copy of the design, its synthesis and equivalence
# ----------------------------------------------------------------------------

ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_NETLIST  = $(ECO_DIR)/syn/$(TOP).v

.PHONY: eco-source eco-source-fault eco-synth eco-eqcheck

# ============================================================================
# Patched copy
# ============================================================================

# The frozen sources stay as they are. The copy is made afresh each time and
# a hunk that does not apply exactly stops the rule.
eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_DIR)/design.json
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 eco/eco_design.py $(ECO_SRC) $(ECO_DIR)/design.json

# A copy of the RTL patch with one trailing context line changed, which
# patch takes at its default fuzz, must stop the rule.
eco-source-fault:
	@mkdir -p $(BUILD)/eco_fault
	sed '/^ .*drop_gray <= drop_bin_next/s/drop_bin_next/drop_bin_last/' eco/rtl.patch > $(BUILD)/eco_fault/rtl.patch
	@! cmp -s eco/rtl.patch $(BUILD)/eco_fault/rtl.patch || { echo "the damaged patch equals eco/rtl.patch"; exit 1; }
	@if $(MAKE) --no-print-directory eco-source ECO_DIR=$(BUILD)/eco_fault/copy ECO_PATCHES=$(BUILD)/eco_fault/rtl.patch \
	    > $(BUILD)/eco_fault/eco_source.log 2>&1; \
	  then echo "eco-source took the damaged patch"; exit 1; fi
	@grep "FAILED" $(BUILD)/eco_fault/eco_source.log
	@echo "eco-source refused the damaged patch"

# ============================================================================
# Synthesis and equivalence of the patched RTL
# ============================================================================

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_DIR)/syn \
	    RTL_FILES="$$(find $(ECO_SRC)/rtl -name '*.sv' -not -path '*/macros/*' | LC_ALL=C sort | tr '\n' ' ')"

# The reference is the copy of the patched RTL that synthesis read.
eco-eqcheck: eco-synth
	$(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_NETLIST)
