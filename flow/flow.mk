# ----------------------------------------------------------------------------
# flow.mk
# Layout stages from floorplan to GDS
# ----------------------------------------------------------------------------

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(NETLIST)
PNR_SDC     ?= constraints/func.sdc
SHIFT_SDC   ?= constraints/shift.sdc
IMAGE_TOOL  ?= openroad
STAGE_LIMIT ?= 1800

# Frozen outline (die width and height in um), as sized at 52% from the
# netlist that first reached sign-off; empty sizes it from the netlist again
PNR_DIE     ?= 180.414 129.060

# PNR_RUN comes from the tool make include: it runs one script and exits.
# ROUTED_REPAIR names the tool's repair on extracted wires, which the route
# stage sources.
PNR_ENV = DESIGN=$(TOP) PNR_RESULTS=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIE="$(PNR_DIE)" \
          ROUTED_REPAIR=$(ROUTED_REPAIR)
FLOW_COMMON = flow/kit.tcl flow/setup.tcl flow/modes.tcl $(PNR_SDC) $(SHIFT_SDC)

.PHONY: floorplan place flow-ci layout-image FORCE
FORCE:

floorplan: $(PNR_DIR)/2_power_grid.odb $(PNR_DIR)/bump_sources.toml
place: $(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.png
flow-ci: $(PNR_DIR)/3_global_place.check
	@cat $<
layout-image: $(PNR_DIR)/4_place.png

# ============================================================================
# Stages
# ============================================================================

# A stage depends on its stamp alone, which is rewritten only when the content
# of its inputs changes, so a stage follows content rather than dates. The
# stamp's own prerequisites bring the earlier stages up to date first.
define stamp_rule
$(PNR_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@test -n "$$(PNR_RUN)" || { echo "PNR_RUN is not set: include the tool make include"; exit 1; }
	@( echo "$$(PNR_RUN) $$(PNR_ENV)"; sha256sum $(2) ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $(1)"; fi
endef

# Runs a stage script within STAGE_LIMIT seconds; its log stays beside the results.
define run_stage
	$(PNR_ENV) timeout $(STAGE_LIMIT) $(PNR_RUN) $(1) > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; rm -f $(3); exit 1; }
endef

$(eval $(call stamp_rule,1_floorplan,flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) $(PNR_NETLIST)))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,1_floorplan,$@)
	@grep -E "^(floorplan|scan):" $(PNR_DIR)/1_floorplan.log

$(eval $(call stamp_rule,2_power_grid,flow/power_grid.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb))
$(PNR_DIR)/2_power_grid.odb: $(PNR_DIR)/2_power_grid.inputs
	$(call run_stage,flow/power_grid.tcl,2_power_grid,$@)

$(eval $(call stamp_rule,3_global_place,flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON) $(PNR_DIR)/2_power_grid.odb))
$(PNR_DIR)/3_global_place.odb: $(PNR_DIR)/3_global_place.inputs
	$(call run_stage,flow/global_place.tcl,3_global_place,$@)
	@grep -E "^scan:" $(PNR_DIR)/3_global_place.log

$(eval $(call stamp_rule,3_check,flow/check.tcl $(FLOW_COMMON) $(PNR_DIR)/3_global_place.odb))
$(PNR_DIR)/3_global_place.check: $(PNR_DIR)/3_check.inputs
	$(call run_stage,flow/check.tcl,3_check,$@)

$(eval $(call stamp_rule,4_place,flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(PNR_DIR)/3_global_place.odb))
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.inputs
	$(call run_stage,flow/place.tcl,4_place,$@)
	@grep -E "^spares: [0-9]" $(PNR_DIR)/4_place.log
	@grep -E "^(worst slack|tns)" $(PNR_DIR)/4_place.rpt

# ============================================================================
# Spare cells
# ============================================================================

.PHONY: spare-reach check-spares-fault

# Delay that a spare gate pair adds with its distance from the logic, on
# the placed layout
spare-reach: $(PNR_DIR)/4_place.odb
	@mkdir -p $(LAYOUT_CHECKS)
	@$(PNR_ENV) timeout 600 $(PNR_RUN) flow/spare_reach.tcl > $(LAYOUT_CHECKS)/spare_reach.log 2>&1 \
	  || { tail -20 $(LAYOUT_CHECKS)/spare_reach.log; exit 1; }
	@grep -E "^reach:" $(LAYOUT_CHECKS)/spare_reach.log

# The spare script on the placed layout with a blockage over the middle of
# the core must stop on the cells that it leaves out of reach, and the
# spare flop check on the placed layout, which has no trees yet, must stop
# on a flop that hangs on no leaf.
check-spares-fault: $(PNR_DIR)/4_place.odb
	@mkdir -p $(LAYOUT_CHECKS)/spares_fault
	@$(PNR_ENV) timeout 600 $(PNR_RUN) flow/spares_fault.tcl > $(LAYOUT_CHECKS)/spares_fault/spares.log 2>&1; status=$$?; \
	  grep -E "beyond the reach" $(LAYOUT_CHECKS)/spares_fault/spares.log; \
	  test $$status -ne 0 && grep -q "beyond the reach" $(LAYOUT_CHECKS)/spares_fault/spares.log \
	  || { echo "spare check did not catch the cells out of reach"; exit 1; }
	@echo "spare check caught the cells out of reach"
	@$(PNR_ENV) timeout 600 $(PNR_RUN) flow/spare_clocks_fault.tcl > $(LAYOUT_CHECKS)/spares_fault/clocks.log 2>&1; status=$$?; \
	  grep -E "on no leaf" $(LAYOUT_CHECKS)/spares_fault/clocks.log; \
	  test $$status -ne 0 && grep -q "on no leaf of a tree" $(LAYOUT_CHECKS)/spares_fault/clocks.log \
	  || { echo "spare flop check did not catch the flops off the trees"; exit 1; }
	@echo "spare flop check caught the flops off the trees"

# ============================================================================
# Bumps and picture
# ============================================================================

$(eval $(call stamp_rule,bumps,flow/bumps.tcl $(PNR_DIR)/2_power_grid.odb))
$(PNR_DIR)/bump_sources.toml: $(PNR_DIR)/bumps.inputs
	$(call run_stage,flow/bumps.tcl,bumps,$@)
	@grep -E "^bumps:" $(PNR_DIR)/bumps.log

$(PNR_DIR)/4_place.png: flow/image.tcl flow/kit.tcl $(PNR_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/4_place.def IMAGE_PNG=$@ \
	  timeout $(STAGE_LIMIT) $(IMAGE_TOOL) -no_splash -exit flow/image.tcl > $(PNR_DIR)/image.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/image.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

# ============================================================================
# Clock trees, routing and GDS
# ============================================================================

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
GDS_TOOL     ?= klayout
OPENROAD     ?= openroad
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY     = fakeregfile_.*
ROUTE_LIMIT  ?= 3600
SKEW_CORNERS  = slow typical fast
LAYOUT_CHECKS = $(BUILD)/checks

# The routed layout, which the block's sign-off judges, and the final one,
# the drop ECO's, which its own sign-off judges and the views come from
ROUTED_DEF    = $(PNR_DIR)/6_final.def
ROUTED_SPEF   = $(PNR_DIR)/6_final.spef
ROUTED_GDS    = $(PNR_DIR)/6_final.gds
FINAL_DB      = $(PNR_DIR)/7_ir_eco.odb
FINAL_DEF     = $(PNR_DIR)/7_ir_eco.def
FINAL_SPEF    = $(PNR_DIR)/7_ir_eco.spef
FINAL_GDS     = $(PNR_DIR)/7_final.gds
ECO_MOVED     = $(PNR_DIR)/7_ir_eco_moved.toml
CHECKED_DEF  ?= $(FINAL_DEF)

.PHONY: cts route final gds check-skew check-skew-fault check-slvt

cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
final: $(FINAL_DEF)
gds: $(ROUTED_GDS) $(FINAL_GDS)

$(eval $(call stamp_rule,5_cts,flow/cts.tcl flow/spare_clocks.tcl flow/scan.tcl $(FLOW_COMMON) $(PNR_DIR)/4_place.odb))
$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.inputs
	$(call run_stage,flow/cts.tcl,5_cts,$@)
	@grep -E "^cts:" $(PNR_DIR)/5_cts.log
	@grep -E "^(worst slack|tns)" $(PNR_DIR)/5_cts.rpt

# Detailed routing takes most of the run, so this stage has a longer limit.
$(eval $(call stamp_rule,6_route,flow/route.tcl $(ROUTED_REPAIR) $(FLOW_COMMON) $(PNR_DIR)/5_cts.odb))
$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef &: private STAGE_LIMIT = $(ROUTE_LIMIT)
$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef &: $(PNR_DIR)/6_route.inputs
	$(call run_stage,flow/route.tcl,6_route,$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.spef)
	@grep -E "^(global route|detailed route|worst slack|tns)" $(PNR_DIR)/6_route.rpt

# The drop ECO on the routed database gives the final layout.
$(eval $(call stamp_rule,7_ir_eco,flow/ir_eco.tcl $(FLOW_COMMON) $(PNR_DIR)/6_route.odb))
$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(ECO_MOVED) &: private STAGE_LIMIT = $(ROUTE_LIMIT)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(ECO_MOVED) &: $(PNR_DIR)/7_ir_eco.inputs
	$(call run_stage,flow/ir_eco.tcl,7_ir_eco,$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(ECO_MOVED))
	@grep -E "^(ir eco|worst slack|tns)" $(PNR_DIR)/7_ir_eco.rpt

# GDS of a layout's DEF, with the cells' own layouts merged in
define gds_rule
$$(eval $$(call stamp_rule,$(1),flow/def2gds.py $(2)))
$(3): $$(PNR_DIR)/$(1).inputs
	timeout $$(STAGE_LIMIT) $$(GDS_TOOL) -zz -r flow/def2gds.py -rd def_file=$(2) -rd gds_file=$$@ \
	  -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$$(GDS_LEFS)" -rd cell_gds="$$(GDS_CELLS)" \
	  -rd black_boxes="$$(GDS_EMPTY)" > $$(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -20 $$(PNR_DIR)/$(1).log; rm -f $$@; exit 1; }
	@grep -E "^def2gds:" $$(PNR_DIR)/$(1).log
	@test -s $$@ || { echo "no GDS written: $$@"; exit 1; }
endef

$(eval $(call gds_rule,6_gds,$(ROUTED_DEF),$(ROUTED_GDS)))
$(eval $(call gds_rule,7_gds,$(FINAL_DEF),$(FINAL_GDS)))

# ============================================================================
# Skew and SLVT share
# ============================================================================

# The layout that they judge is the final one unless CHECKED_DEF names
# another. Each corner is timed in a session of its own. A limit given on the command
# line (SKEW_LIMIT_PS, SLVT_LIMIT_PCT) replaces the specification's.
check-skew: $(CHECKED_DEF)
	@mkdir -p $(LAYOUT_CHECKS)
	@failed=0; for corner in $(SKEW_CORNERS); do \
	  log=$(LAYOUT_CHECKS)/skew_$$corner.log; \
	  SKEW_CORNER=$$corner SKEW_DEF=$(CHECKED_DEF) SKEW_WORK=$(LAYOUT_CHECKS) \
	    SKEW_SDC=$(PNR_SDC) SKEW_LIMIT_PS="$(SKEW_LIMIT_PS)" CHECK_FLOW=flow \
	    timeout 900 $(OPENROAD) -no_splash -exit checks/skew.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(SKEW|PASS|FAIL)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  skew" $$log; then \
	    echo "skew check failed at $$corner (exit $$status), log in $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# The same check on the placed layout, which has no routed wires, must fail
# on the missing parasitics.
check-skew-fault: $(PNR_DIR)/4_place.odb
	@mkdir -p $(LAYOUT_CHECKS)/skew_fault
	@SKEW_CORNER=slow SKEW_DEF=$(PNR_DIR)/4_place.def SKEW_WORK=$(LAYOUT_CHECKS)/skew_fault \
	  SKEW_SDC=$(PNR_SDC) CHECK_FLOW=flow \
	  timeout 900 $(OPENROAD) -no_splash -exit checks/skew.tcl > $(LAYOUT_CHECKS)/skew_fault/skew.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(LAYOUT_CHECKS)/skew_fault/skew.log; \
	  test $$status -ne 0 && grep -q "^FAIL  skew .*extracted wires" $(LAYOUT_CHECKS)/skew_fault/skew.log \
	  || { echo "skew check did not catch the unrouted layout"; exit 1; }
	@echo "skew check caught the unrouted layout"

check-slvt: $(CHECKED_DEF)
	@mkdir -p $(LAYOUT_CHECKS)
	@SLVT_DEF=$(CHECKED_DEF) SLVT_LIMIT_PCT="$(SLVT_LIMIT_PCT)" CHECK_FLOW=flow \
	  timeout 600 $(OPENROAD) -no_splash -exit checks/slvt_share.tcl > $(LAYOUT_CHECKS)/slvt_share.log 2>&1; status=$$?; \
	  grep -E "^(SLVT|PASS|FAIL)" $(LAYOUT_CHECKS)/slvt_share.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  slvt_share" $(LAYOUT_CHECKS)/slvt_share.log; then \
	    echo "SLVT share check failed (exit $$status), log in $(LAYOUT_CHECKS)/slvt_share.log"; exit 1; fi
