# ----------------------------------------------------------------------------
# checks.mk
# Own checks and the continuous-integration sequence
# ----------------------------------------------------------------------------

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS   = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
CHECK_ENV    = CHECK_LEFS="$(CHECK_LEFS)" CHECK_SIGNOFF=signoff/dfe_engine_common.toml CHECK_FLOW=flow
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
CHECK_DIR    = $(BUILD)/checks

.PHONY: check-floorplan check-floorplan-fault check-floorplan-spare-fault check-model signoff-function \
        signoff-early ci check-scan-placed

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# A layout named outside the layout folder is read as it stands, without
# its stage as a prerequisite. The placed targets are read after detailed
# placement, because the global placer may leave a cell a fraction of a
# micrometre over the keep-out's edge, which legalization then clears.
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
PLACED_DEF    ?= $(PNR_DIR)/4_place.def
FLOORPLAN_DB   = $(patsubst %.def,%.odb,$(filter $(PNR_DIR)/%,$(FLOORPLAN_DEF)))
PLACED_CHECK_DB = $(patsubst %.def,%.odb,$(filter $(PNR_DIR)/%,$(PLACED_DEF)))

check-floorplan: $(FLOORPLAN_DB) $(PLACED_CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) \
	  timeout 600 $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl > $(CHECK_DIR)/floorplan.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|INFO)" $(CHECK_DIR)/floorplan.log; tail -5 $(CHECK_DIR)/floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $(CHECK_DIR)/floorplan.log
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) \
	  timeout 600 $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl > $(CHECK_DIR)/placed.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|INFO)" $(CHECK_DIR)/placed.log; tail -5 $(CHECK_DIR)/placed.log; exit 1; }
	@grep -E "^(PASS|FAIL|INFO  (chains|spares)|FLOORPLAN)" $(CHECK_DIR)/placed.log

# The same check on a copy with one input macro turned and one digitizer pin
# moved to the north edge must fail on exactly those two items.
check-floorplan-fault: $(PLACED_CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	python3 checks/damage_def.py $(PLACED_DEF) $(CHECK_DIR)/damaged.def
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(CHECK_DIR)/damaged.def \
	  timeout 600 $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl > $(CHECK_DIR)/damaged.log 2>&1; \
	  status=$$?; grep -E "^FAIL" $(CHECK_DIR)/damaged.log; \
	  test $$status -eq 1 && grep -q "^FAIL  macros" $(CHECK_DIR)/damaged.log \
	    && grep -q "^FAIL  pin_sides" $(CHECK_DIR)/damaged.log \
	    && test "$$(grep -c '^FAIL' $(CHECK_DIR)/damaged.log)" -eq 2 \
	  || { echo "floorplan check did not catch the damaged layout"; exit 1; }
	@echo "floorplan check caught the damaged layout"

# A copy of a layout with spare cells, with the first spare flop spliced
# into a chain, must fail on that spare alone.
# The spares stand from placement on, so the copy is of the placed layout.
FLOORPLAN_SPARE_DIR = $(CHECK_DIR)/floorplan_spare_fault
FLOORPLAN_SPARE_DEF ?= $(PNR_DIR)/4_place.def

check-floorplan-spare-fault: $(patsubst %.def,%.odb,$(filter $(PNR_DIR)/%,$(FLOORPLAN_SPARE_DEF)))
	@mkdir -p $(FLOORPLAN_SPARE_DIR)
	python3 checks/scan_damage.py --chain-spare $(FLOORPLAN_SPARE_DEF) $(FLOORPLAN_SPARE_DIR)/damaged.def \
	  > $(FLOORPLAN_SPARE_DIR)/damage.log
	@cat $(FLOORPLAN_SPARE_DIR)/damage.log
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(FLOORPLAN_SPARE_DIR)/damaged.def \
	  timeout 600 $(OPENROAD) -no_splash -exit checks/floorplan_check.tcl > $(FLOORPLAN_SPARE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "^FAIL" $(FLOORPLAN_SPARE_DIR)/check.log; \
	  spare=$$(sed -n 's/^scan_damage: spare \([^ ]*\) chained .*/\1/p' $(FLOORPLAN_SPARE_DIR)/damage.log); \
	  test -n "$$spare" && test $$status -eq 1 \
	    && grep -q "^FAIL  spares  1 of [0-9]* spare scan flops on a chain: $$spare on scan_in" \
	      $(FLOORPLAN_SPARE_DIR)/check.log \
	    && test "$$(grep -c '^FAIL' $(FLOORPLAN_SPARE_DIR)/check.log)" -eq 1 \
	  || { echo "floorplan check did not catch the chained spare flop"; exit 1; }
	@echo "floorplan check caught the chained spare flop"

# ============================================================================
# Model
# ============================================================================

check-model:
	timeout 600 python3 model/test_model.py

# ============================================================================
# Sign-off runs of the continuous integration
# ============================================================================

CI_ONLY ?= lock,design,bench,coverage,mutants

signoff-function: views
	timeout 3600 $(SIGNOFF) run signoff/dfe_engine.toml --only $(CI_ONLY) --out $(BUILD)/signoff/ci_function \
	  > $(BUILD)/signoff_ci_function.log 2>&1; status=$$?; tail -40 $(BUILD)/signoff_ci_function.log; \
	  test $$status -eq 0 && tail -1 $(BUILD)/signoff_ci_function.log | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"

signoff-early: views $(PNR_DIR)/3_global_place.odb
	timeout 3600 $(SIGNOFF) run signoff/dfe_engine.toml --early $(PNR_DIR)/3_global_place.def --out $(BUILD)/signoff/ci_early \
	  > $(BUILD)/signoff_ci_early.log 2>&1; status=$$?; tail -40 $(BUILD)/signoff_ci_early.log; \
	  test $$status -eq 0 && tail -1 $(BUILD)/signoff_ci_early.log | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS ?= check-model signoff-function flow-ci equivalence-placed signoff-early check-floorplan check-floorplan-fault \
            check-scan-placed check-reset-x

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	  echo "=== $$step: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Scan shift and reset X propagation
# ============================================================================

include tools/checks.mk

SCAN_DEF    ?= $(PNR_DIR)/4_place.def
SCAN_DIR     = $(CHECK_DIR)/scan
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_DIR  = $(CHECK_DIR)/reset_x

.PHONY: check-scan check-scan-fault check-scan-spare-fault check-reset-x check-reset-x-fault

check-scan:
	$(CHECK_ENV) OPENROAD=$(OPENROAD) python3 checks/scan_shift.py prepare --def $(SCAN_DEF) --out $(SCAN_DIR)
	@$(MAKE) --no-print-directory scan-shift-sim SCAN_DIR=$(SCAN_DIR)
	python3 checks/scan_shift.py judge --out $(SCAN_DIR)

# A copy with one scan input moved to a net elsewhere in the layout must fail.
check-scan-fault:
	@mkdir -p $(CHECK_DIR)/scan_fault
	python3 checks/scan_damage.py $(SCAN_DEF) $(CHECK_DIR)/scan_fault/damaged.def
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(CHECK_DIR)/scan_fault/damaged.def \
	  SCAN_DIR=$(CHECK_DIR)/scan_fault/run > $(CHECK_DIR)/scan_fault/check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|SCAN SHIFT)" $(CHECK_DIR)/scan_fault/check.log; \
	  test $$status -ne 0 && grep -q "^FAIL  chain" $(CHECK_DIR)/scan_fault/check.log \
	    && grep -q "^SCAN SHIFT FAIL" $(CHECK_DIR)/scan_fault/check.log \
	  || { echo "scan check did not catch the moved scan input"; exit 1; }
	@echo "scan check caught the moved scan input"

# A copy of a layout with spare cells, with the first spare flop spliced
# into a chain, must fail on that spare alone: on its chain, which also
# stops shifting at the spare's tied scan enable, and on the spare count.
SCAN_SPARE_DIR = $(CHECK_DIR)/scan_spare_fault

check-scan-spare-fault:
	@mkdir -p $(SCAN_SPARE_DIR)
	python3 checks/scan_damage.py --chain-spare $(SCAN_DEF) $(SCAN_SPARE_DIR)/damaged.def > $(SCAN_SPARE_DIR)/damage.log
	@cat $(SCAN_SPARE_DIR)/damage.log
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(SCAN_SPARE_DIR)/damaged.def \
	  SCAN_DIR=$(SCAN_SPARE_DIR)/run > $(SCAN_SPARE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|SCAN SHIFT)" $(SCAN_SPARE_DIR)/check.log; \
	  spare=$$(sed -n 's/^scan_damage: spare \([^ ]*\) chained .*/\1/p' $(SCAN_SPARE_DIR)/damage.log); \
	  chain=$$(sed -n "s/^FAIL  spares  1 of [0-9]* .*: $$spare on scan_out\[\([0-9]*\)\]$$/\1/p" $(SCAN_SPARE_DIR)/check.log); \
	  test -n "$$spare" && test -n "$$chain" && test $$status -ne 0 \
	    && grep -q "^FAIL  chain *$$chain  scan_out\[$$chain\]  holds spare flop $$spare;" $(SCAN_SPARE_DIR)/check.log \
	    && test "$$(grep -c '^FAIL' $(SCAN_SPARE_DIR)/check.log)" -eq 2 \
	    && grep -q "^SCAN SHIFT FAIL" $(SCAN_SPARE_DIR)/check.log \
	  || { echo "scan check did not catch the chained spare flop"; exit 1; }
	@echo "scan check caught the chained spare flop"

check-reset-x:
	@$(MAKE) --no-print-directory reset-x-sim RESET_X_DIR=$(RESET_X_DIR)
	@grep -E "^(resets|samples|X |RESET X)|RESET X FAIL" $(RESET_X_DIR)/sim.log || tail -5 $(RESET_X_DIR)/sim.log
	@test "$$(cat $(RESET_X_DIR)/sim.status)" = 0 && grep -qx "RESET X PASS" $(RESET_X_DIR)/sim.log \
	  || { echo "reset X check failed: $(RESET_X_DIR)/sim.log"; exit 1; }

# A copy of the RTL without the output ring's head pointer reset must fail.
check-reset-x-fault:
	python3 checks/reset_damage.py $(CHECK_DIR)/reset_x_fault/rtl $(RTL_FILES)
	@$(MAKE) --no-print-directory check-reset-x RESET_X_RTL="$(addprefix $(CHECK_DIR)/reset_x_fault/rtl/,$(RTL_FILES))" \
	  RESET_X_DIR=$(CHECK_DIR)/reset_x_fault/run > $(CHECK_DIR)/reset_x_fault/check.log 2>&1; \
	  status=$$?; grep -E "^(X |RESET X|reset X)" $(CHECK_DIR)/reset_x_fault/check.log; \
	  test $$status -ne 0 && grep -q "^X at .* mem_valid" $(CHECK_DIR)/reset_x_fault/check.log \
	  || { echo "reset X check did not catch the missing reset"; exit 1; }
	@echo "reset X check caught the missing reset"

# The chains as stitched after global placement, the last stage that CI builds
check-scan-placed: $(PNR_DIR)/3_global_place.odb
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(PNR_DIR)/3_global_place.def

# ============================================================================
# Drop of each rail
# ============================================================================

IR_RAILS = python3 checks/ir_rails.py

.PHONY: check-ir-rails check-ir-rails-fault

# Each rail's drop after the ECO against the routed layout's, from the two
# whole sign-off runs; the sign-off figure is the worse rail's alone.
check-ir-rails:
	@mkdir -p $(CHECK_DIR)
	@$(IR_RAILS) --before $(IR_BEFORE) --after $(IR_AFTER) > $(CHECK_DIR)/ir_rails.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/ir_rails.log; \
	  test $$status -eq 0 && grep -qx "IR RAILS PASS" $(CHECK_DIR)/ir_rails.log

# The same check with the two layouts swapped must fail on both rails.
check-ir-rails-fault:
	@mkdir -p $(CHECK_DIR)
	@$(IR_RAILS) --before $(IR_AFTER) --after $(IR_BEFORE) > $(CHECK_DIR)/ir_rails_fault.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|IR RAILS)" $(CHECK_DIR)/ir_rails_fault.log; \
	  test $$status -eq 1 && test "$$(grep -c '^FAIL  ir_rails .* after the ECO' $(CHECK_DIR)/ir_rails_fault.log)" -eq 2 \
	  || { echo "drop check did not catch the swapped layouts"; exit 1; }
	@echo "drop check caught the swapped layouts"

# ============================================================================
# Whole sign-off
# ============================================================================

# Rebuilds every stage to GDS, runs the sign-off command in full on the
# routed layout and on the drop ECO's, and then the own checks on both. Only
# SIGNOFF PASS of each, with every check passing, signs the block off; each
# step still runs after an earlier one fails. SIGNOFF_FLAGS=--release applies
# the release bars.
SIGNOFF_PREPARE ?= gds
SIGNOFF_CONFIGS ?= dfe_engine dfe_engine_ir_eco
SIGNOFF_FLAGS   ?=
SIGNOFF_STEPS   ?= check-floorplan check-floorplan-spare-fault check-reset-x check-scan-routed check-scan-final \
                   check-scan-spare-fault check-spares-fault check-skew-routed check-skew check-skew-fault \
                   check-slvt-routed check-slvt check-ir-rails check-ir-rails-fault check-hold-cells-routed \
                   check-hold-cells-fault hold-breakdown leakage leakage-routed handoff check-handoff check-handoff-fault \
                   check-mbist-final check-mbist-final-fault check-mbist-final-fault-x check-revision-fault stimulus

.PHONY: signoff check-scan-final check-scan-routed check-skew-routed check-slvt-routed check-hold-cells-routed

check-scan-final: $(FINAL_DEF)
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(FINAL_DEF) SCAN_DIR=$(CHECK_DIR)/scan_final

check-scan-routed: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(ROUTED_DEF) SCAN_DIR=$(CHECK_DIR)/scan_routed

check-skew-routed: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory check-skew CHECKED_DEF=$(ROUTED_DEF) LAYOUT_CHECKS=$(CHECK_DIR)/routed

check-slvt-routed: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory check-slvt CHECKED_DEF=$(ROUTED_DEF) LAYOUT_CHECKS=$(CHECK_DIR)/routed

check-hold-cells-routed: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory check-hold-cells CHECKED_DEF=$(ROUTED_DEF)

signoff: views
	@for step in $(SIGNOFF_PREPARE); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL  $$step, so no sign-off runs"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/signoff; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  out=$(BUILD)/signoff/$$config; \
	  timeout 10800 $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $$out > $$out.log 2>&1; status=$$?; \
	  echo "=== $$config"; grep -E "^(PASS|FAIL|OPEN|N/A)|^SIGNOFF|^figures" $$out.log; \
	  verdict=$$(tail -1 $$out.log); echo "sign-off command on $$config, exit $$status: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff_$$step.log 2>&1; then echo "pass  $$step"; \
	  else echo "FAIL  $$step ($(BUILD)/signoff_$$step.log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0
