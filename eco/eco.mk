# ----------------------------------------------------------------------------
# eco.mk
# Patched copy of the design, its synthesis and equivalence
# ----------------------------------------------------------------------------

ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_NETLIST  = $(ECO_DIR)/syn/$(TOP).v

.PHONY: eco-source eco-source-fault eco-synth eco-equivalence eco-equivalence-layout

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
	  case $$patch in /*) file=$$patch ;; *) file=$(CURDIR)/$$patch ;; esac; \
	  patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO_SRC) -i $$file \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 eco/eco_design.py $(ECO_SRC) $(ECO_DIR)/design.json

# A copy of the first patch with the first context line of its first hunk
# changed, which patch takes at its default fuzz, must stop the rule.
eco-source-fault:
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@mkdir -p $(BUILD)/eco_fault
	awk '/^@@/ { hunk = 1 } hunk && !done && /^ ./ { $$0 = $$0 " "; done = 1 } { print }' \
	  $(firstword $(ECO_PATCHES)) > $(BUILD)/eco_fault/damaged.patch
	@! cmp -s $(firstword $(ECO_PATCHES)) $(BUILD)/eco_fault/damaged.patch || { echo "the damaged patch equals the patch"; exit 1; }
	@if $(MAKE) --no-print-directory eco-source ECO_DIR=$(BUILD)/eco_fault/copy ECO_PATCHES=$(BUILD)/eco_fault/damaged.patch \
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
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_NETLIST)

# The metal-only revision's layout, with its scan chains, against the
# patched RTL, guided by the patched synthesis's hints
METAL_ECO_NETLIST = $(ECO_DIR)/netlist/8_metal_eco.v

$(METAL_ECO_NETLIST): $(METAL_ECO_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL_ASAP7_75t_R} %s\n' $(METAL_ECO_DB) $@ > $(@D)/write_netlist.tcl
	$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

eco-equivalence-layout: eco-synth $(METAL_ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(METAL_ECO_NETLIST) EQ_STAGES=$(ECO_DIR)/syn/stages \
	    EQ_RTL="$$(find $(ECO_SRC)/rtl -name '*.sv' -not -path '*/macros/*' | LC_ALL=C sort | tr '\n' ' ')"
