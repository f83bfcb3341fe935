# ----------------------------------------------------------------------------
# release.mk
# Released layouts' fingerprints and their check
# ----------------------------------------------------------------------------

# A metal-only fix must start from exactly the base layers that were
# released, so a rebuild's routed and final DEFs are compared with the
# SHA-256 recorded at the release before the fix is applied.
RELEASE_DEFS    = $(ROUTED_DEF) $(FINAL_DEF)
RELEASE_NAME   ?= 1.4
RELEASE_RECORD ?= runs/release_$(subst .,_,$(RELEASE_NAME)).sha256
RELEASE_DIR     = $(CHECK_DIR)/release

.PHONY: record-release-defs check-release-defs check-release-defs-fault

# Writes the record from the DEFs of this build. Run once, on the release
# run's clean build, and commit the result.
record-release-defs: $(RELEASE_DEFS)
	@{ echo "# SHA-256 of release $(RELEASE_NAME)'s routed and final DEFs, written by make record-release-defs"; \
	  cd $(PNR_DIR) && sha256sum $(notdir $(RELEASE_DEFS)); } > $(RELEASE_RECORD)
	@cat $(RELEASE_RECORD)

check-release-defs: $(RELEASE_DEFS)
	@test -s $(RELEASE_RECORD) || { echo "no record in $(RELEASE_RECORD)"; exit 1; }
	@test "$$(grep -vc '^#' $(RELEASE_RECORD))" -eq 2 || { echo "$(RELEASE_RECORD) must hold two DEFs"; exit 1; }
	@grep -v '^#' $(RELEASE_RECORD) | (cd $(PNR_DIR) && sha256sum --check --strict -) \
	  || { echo "the rebuilt layout differs from the one recorded in $(RELEASE_RECORD)"; exit 1; }
	@echo "rebuilt routed and final DEFs equal the record in $(RELEASE_RECORD)"

# The same check against a record with one digit of the final DEF's hash
# changed must fail.
check-release-defs-fault: $(RELEASE_DEFS)
	@mkdir -p $(RELEASE_DIR)
	@awk '$$NF == "$(notdir $(FINAL_DEF))" { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(RELEASE_RECORD) > $(RELEASE_DIR)/damaged.sha256
	@! cmp -s $(RELEASE_RECORD) $(RELEASE_DIR)/damaged.sha256 || { echo "the damaged record equals the record"; exit 1; }
	@$(MAKE) --no-print-directory check-release-defs RELEASE_RECORD=$(RELEASE_DIR)/damaged.sha256 \
	  > $(RELEASE_DIR)/fault.log 2>&1; status=$$?; grep -E "FAILED|differs" $(RELEASE_DIR)/fault.log; \
	  test $$status -ne 0 && grep -q "$(notdir $(FINAL_DEF)): FAILED" $(RELEASE_DIR)/fault.log \
	  && ! grep -q "$(notdir $(ROUTED_DEF)): FAILED" $(RELEASE_DIR)/fault.log \
	  || { echo "DEF check did not catch the changed record"; exit 1; }
	@echo "DEF check caught the changed record"

# ============================================================================
# Own checks of a metal-only fix's layout
# ============================================================================

# The project's checks that the sign-off command does not make, run again on
# a metal-only fix's layout, its views and its netlist, with the patched
# testbench where a run needs one. No fix is open, so make signoff calls
# none of them.
METAL_ECO_HANDOFF = HANDOFF_DB=$(METAL_ECO_DB) HANDOFF_DEF=$(METAL_ECO_DEF) HANDOFF_LAYOUT=$(METAL_ECO_GDS) \
                    HANDOFF_DIR=$(BUILD)/handoff_metal_eco HANDOFF_WORK=$(BUILD)/handoff_metal_eco_work
METAL_ECO_BENCH   = $(ECO_SRC)/tb/dfe_model_pkg.sv $(ECO_SRC)/tb/dfe_engine_tb.sv
METAL_ECO_DEFINES = $(shell python3 -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('$(ECO_DIR)/design.json'))['bench'].get('defines') or {}).items()))")
METAL_ECO_LAYOUT  = $(CHECK_DIR)/metal_eco_layout
METAL_ECO_IR      = $(BUILD)/signoff/dfe_engine_metal_eco/ir

.PHONY: check-scan-metal-eco check-skew-metal-eco check-slvt-metal-eco check-hold-cells-metal-eco \
        check-ir-rails-metal-eco check-ir-rails-metal-eco-fault handoff-metal-eco check-handoff-metal-eco \
        check-mbist-metal-eco

check-scan-metal-eco: $(METAL_ECO_DEF)
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(METAL_ECO_DEF) SCAN_DIR=$(CHECK_DIR)/scan_metal_eco

check-skew-metal-eco: $(METAL_ECO_DEF)
	@$(MAKE) --no-print-directory check-skew CHECKED_DEF=$(METAL_ECO_DEF) LAYOUT_CHECKS=$(METAL_ECO_LAYOUT)

check-slvt-metal-eco: $(METAL_ECO_DEF)
	@$(MAKE) --no-print-directory check-slvt CHECKED_DEF=$(METAL_ECO_DEF) LAYOUT_CHECKS=$(METAL_ECO_LAYOUT)

check-hold-cells-metal-eco: $(METAL_ECO_DEF)
	@$(MAKE) --no-print-directory check-hold-cells CHECKED_DEF=$(METAL_ECO_DEF) HOLD_DIR=$(METAL_ECO_LAYOUT)/hold

# Each rail at 1.25 times the revision's workload power, from its own
# sign-off run. The revision adds no strap, so its drop is not compared
# with the drop ECO's.
check-ir-rails-metal-eco:
	@mkdir -p $(METAL_ECO_LAYOUT)
	@$(IR_RAILS) --before $(IR_AFTER) --after $(METAL_ECO_IR) --compare none > $(METAL_ECO_LAYOUT)/ir_rails.log 2>&1; \
	  status=$$?; cat $(METAL_ECO_LAYOUT)/ir_rails.log; \
	  test $$status -eq 0 && grep -qx "IR RAILS PASS" $(METAL_ECO_LAYOUT)/ir_rails.log

# The same check with a limit of 1% must fail on both rails.
check-ir-rails-metal-eco-fault:
	@mkdir -p $(METAL_ECO_LAYOUT)
	@$(IR_RAILS) --before $(IR_AFTER) --after $(METAL_ECO_IR) --compare none --limit 1.0 \
	  > $(METAL_ECO_LAYOUT)/ir_rails_fault.log 2>&1; status=$$?; grep -E "^(FAIL|IR RAILS)" $(METAL_ECO_LAYOUT)/ir_rails_fault.log; \
	  test $$status -eq 1 && test "$$(grep -c '^FAIL  ir_rails .* over 1.0%' $(METAL_ECO_LAYOUT)/ir_rails_fault.log)" -eq 2 \
	  || { echo "drop check did not catch the lowered limit"; exit 1; }
	@echo "drop check caught the lowered limit"

handoff-metal-eco: $(METAL_ECO_DB) $(METAL_ECO_GDS)
	@$(MAKE) --no-print-directory handoff $(METAL_ECO_HANDOFF)

check-handoff-metal-eco: $(METAL_ECO_DB) $(METAL_ECO_GDS)
	@$(MAKE) --no-print-directory check-handoff $(METAL_ECO_HANDOFF) LAYOUT_CHECKS=$(METAL_ECO_LAYOUT)

check-mbist-metal-eco: $(METAL_ECO_DB) $(METAL_ECO_GDS)
	@$(MAKE) --no-print-directory check-mbist-final $(METAL_ECO_HANDOFF) GATE_DIR=$(BUILD)/gatesim_metal_eco \
	  BENCH_FILES="$(METAL_ECO_BENCH)" MBIST_RUN=$(METAL_ECO_LAYOUT)/mbist BENCH_DEFINES="$(METAL_ECO_DEFINES)" \
	  BENCH_REVISION=$(patsubst EXPECTED_REVISION=%,%,$(filter EXPECTED_REVISION=%,$(METAL_ECO_DEFINES)))
