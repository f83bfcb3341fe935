# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views, stimulus and memory BIST of the final layout
# ----------------------------------------------------------------------------

# ============================================================================
# Hand-off views
# ============================================================================

# The views come from the final layout. Logs and intermediate files stay in
# the work folder, so that the hand-off folder holds the deliverables alone.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(BUILD)/handoff_work
HANDOFF_DB     ?= $(FINAL_DB)
HANDOFF_DEF    ?= $(FINAL_DEF)
HANDOFF_LAYOUT ?= $(FINAL_GDS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC     = $(HANDOFF_WORK)/timing_model.sdc
HANDOFF_FLOW    = flow/views.tcl flow/kit.tcl
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
                  $(HANDOFF_DIR)/$(TOP).sdc $(HANDOFF_LIBS) $(HANDOFF_SPEFS)

.PHONY: handoff check-handoff check-handoff-fault

handoff: $(HANDOFF_VIEWS)
	@ls -l $^

# Runs one part of views.tcl on the final database.
define run_views
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(PNR_ENV) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_PART=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_SDC) \
	  timeout $(STAGE_LIMIT) $(PNR_RUN) flow/views.tcl > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(3).log; rm -f $(4); exit 1; }
	@for view in $(4); do test -s $$view || { echo "no view written: $$view"; exit 1; }; done
endef

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_DB) $(HANDOFF_FLOW)
	$(call run_views,layout,,layout,$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v)

# The constraints are written at the slow corner, on its parasitics.
$(HANDOFF_DIR)/$(TOP).sdc: $(HANDOFF_DB) $(PNR_SDC) $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_FLOW)
	$(call run_views,constraints,slow,constraints,$@)

# The timing model can count the clock port's driving cell into every arc,
# so the model's constraints leave set_driving_cell out.
$(HANDOFF_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n '^ *set_driving_cell' $@ || { echo "set_driving_cell left in $@"; rm -f $@; exit 1; }

# One session for each corner
$(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF_SDC) $(HANDOFF_FLOW)
	$(call run_views,timing,$*,timing_$*,$(HANDOFF_DIR)/$(TOP)_$*.spef $(HANDOFF_DIR)/$(TOP)_$*.lib)
	@grep "^views: $* area" $(HANDOFF_WORK)/timing_$*.log

# ============================================================================
# Hand-off check
# ============================================================================

# The die comes from the final DEF, and the frozen outline, where one is
# given, must agree with it. A corner named in HANDOFF_CELL_AREA is checked
# on its model as written, before the die area was put in.
HANDOFF_CELL_AREA =
handoff_lib = $(if $(filter $(1),$(HANDOFF_CELL_AREA)),$(HANDOFF_WORK)/$(TOP)_$(1)_cells.lib,$(HANDOFF_DIR)/$(TOP)_$(1).lib)
HANDOFF_CHECK = python3 checks/handoff_check.py --netlist $(HANDOFF_DIR)/$(TOP).v --def $(HANDOFF_DEF) \
                $(if $(strip $(PNR_DIE)),--die $(PNR_DIE)) --gds $(HANDOFF_DIR)/$(TOP).gds \
                $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(call handoff_lib,$(corner)))

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_DEF)
	@mkdir -p $(LAYOUT_CHECKS)
	@$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --sdc $(HANDOFF_DIR)/$(TOP).sdc \
	  > $(LAYOUT_CHECKS)/handoff.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|HANDOFF)" $(LAYOUT_CHECKS)/handoff.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^HANDOFF CHECK PASS" $(LAYOUT_CHECKS)/handoff.log; then \
	    echo "hand-off check failed (exit $$status), log in $(LAYOUT_CHECKS)/handoff.log"; exit 1; fi

# The same check on three damaged views must fail on exactly those: the
# abstract without the mem_valid pin, the slow model as written, with the
# area of its cells, and the committed constraints, which source the
# sign-off helper.
HANDOFF_FAULT_DIR = $(LAYOUT_CHECKS)/handoff_fault

check-handoff-fault: private HANDOFF_CELL_AREA = slow
check-handoff-fault: $(HANDOFF_VIEWS) $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	python3 checks/handoff_damage.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_FAULT_DIR)/damaged.lef
	@$(HANDOFF_CHECK) --lef $(HANDOFF_FAULT_DIR)/damaged.lef --sdc $(HANDOFF_SDC) \
	  > $(HANDOFF_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; log=$(HANDOFF_FAULT_DIR)/check.log; grep -E "^(FAIL|HANDOFF)" $$log; \
	  test $$status -eq 1 && grep -q "^FAIL  lef_pins .*mem_valid" $$log \
	    && grep -q "^FAIL  lib_slow_area " $$log && grep -q "^FAIL  sdc_reads .*source" $$log \
	    && grep -q "^FAIL  sdc_paths " $$log && test "$$(grep -c '^FAIL' $$log)" -eq 4 \
	  || { echo "hand-off check did not catch the damaged views"; exit 1; }
	@echo "hand-off check caught the damaged views"

# ============================================================================
# Gate-level netlist
# ============================================================================

include tools/sim.mk

GATE_DIR     = $(BUILD)/gatesim
GATE_NETLIST = $(GATE_DIR)/$(TOP).v

# The testbench as the sign-off runs it
BENCH_TOP   := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# The bench's defines, the expected revision among them, reach every run
# that make starts, as they reach the sign-off command's.
BENCH_DEFINES  := $(shell python3 -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('design.json'))['bench'].get('defines') or {}).items()))")
BENCH_REVISION := $(patsubst EXPECTED_REVISION=%,%,$(filter EXPECTED_REVISION=%,$(BENCH_DEFINES)))

MACRO_MODELS = rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v
GATE_MODELS  = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                 SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

# The hand-off netlist, without physical-only cells. The kit's models come
# in RVT only, and every threshold flavour has the same function, so LVT and
# SLVT cells are simulated as their RVT twins.
$(GATE_NETLIST): $(HANDOFF_DIR)/$(TOP).v
	@mkdir -p $(@D)
	sed -E 's/\b(\w+_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $@.new
	@! grep -qE '_ASAP7_75t_(L|SL)\b' $@.new || { echo "LVT or SLVT cells left in $@"; exit 1; }
	mv $@.new $@

# ============================================================================
# Power-virus stimulus and activity
# ============================================================================

# The workload run of the sign-off's power and drop checks, with the same
# seed and period, on the final netlist. The recorder is bound into the
# testbench for this run only.
STIMULUS_DIR  = $(GATE_DIR)/workload
STIMULUS      = $(HANDOFF_DIR)/$(TOP)_workload_stimulus.txt
ACTIVITY      = $(HANDOFF_DIR)/$(TOP)_workload.saif
WORKLOAD_ARGS = +seed=1 +period_ns=1

.PHONY: stimulus

stimulus: $(STIMULUS) $(ACTIVITY)
	@ls -l $^

$(STIMULUS) $(ACTIVITY) &: $(GATE_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) design.json tb/stimulus_recorder.sv checks/stimulus_check.py
	@test -n "$(BENCH_REVISION)" || { echo "design.json gives the bench no EXPECTED_REVISION"; exit 1; }
	@rm -f $(STIMULUS) $(ACTIVITY)
	@$(MAKE) --no-print-directory gate-sim GATE_RUN=$(STIMULUS_DIR) GATE_TEST=workload \
	  GATE_SOURCES="$(GATE_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) tb/stimulus_recorder.sv" \
	  GATE_PLUSARGS="$(WORKLOAD_ARGS) +stimulus_file=$(STIMULUS_DIR)/stimulus.txt" \
	  GATE_ACTIVITY=$(STIMULUS_DIR)/activity.saif
	@grep -E "^(RUN|BENCH)" $(STIMULUS_DIR)/sim.log || tail -5 $(STIMULUS_DIR)/sim.log
	@echo "workload on the final netlist: exit $$(cat $(STIMULUS_DIR)/sim.status) in $$(cat $(STIMULUS_DIR)/sim.seconds) s"
	@test "$$(cat $(STIMULUS_DIR)/sim.status)" = 0 && grep -qx "BENCH PASS" $(STIMULUS_DIR)/sim.log \
	  && grep -q "^RUN test=workload .*revision=$(BENCH_REVISION) " $(STIMULUS_DIR)/sim.log \
	  || { echo "workload run failed on the final netlist, log in $(STIMULUS_DIR)/sim.log"; exit 1; }
	python3 checks/stimulus_check.py --stimulus $(STIMULUS_DIR)/stimulus.txt \
	  --activity $(STIMULUS_DIR)/activity.saif --log $(STIMULUS_DIR)/sim.log
	@mkdir -p $(HANDOFF_DIR)
	cp $(STIMULUS_DIR)/stimulus.txt $(STIMULUS)
	cp $(STIMULUS_DIR)/activity.saif $(ACTIVITY)

# ============================================================================
# Memory BIST on the final netlist
# ============================================================================

# Passes only on the run's exit code 0, its BENCH PASS line and the BIST's
# own report of a clean March.
MBIST_NETLIST ?= $(GATE_NETLIST)
MBIST_RUN     ?= $(LAYOUT_CHECKS)/mbist_final

.PHONY: check-mbist-final check-mbist-final-fault check-mbist-final-fault-x

check-mbist-final: $(MBIST_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) design.json
	@test -n "$(BENCH_REVISION)" || { echo "design.json gives the bench no EXPECTED_REVISION"; exit 1; }
	@$(MAKE) --no-print-directory gate-sim GATE_RUN=$(MBIST_RUN) GATE_TEST=mbist \
	  GATE_SOURCES="$(MBIST_NETLIST) $(MACRO_MODELS) $(BENCH_FILES)"
	@log=$(MBIST_RUN)/sim.log; status=$$(cat $(MBIST_RUN)/sim.status); \
	  grep -E "^(RUN|BENCH)|memory BIST" $$log | head -20 || tail -5 $$log; \
	  echo "mbist on the final netlist: exit $$status in $$(cat $(MBIST_RUN)/sim.seconds) s"; \
	  test "$$status" = 0 && grep -q "^RUN test=mbist .*revision=$(BENCH_REVISION) " $$log && grep -qx "BENCH PASS" $$log \
	    && grep -q "memory BIST done, status 001," $$log \
	  || { echo "memory BIST check failed on $(MBIST_NETLIST), log in $$log"; exit 1; }

# The same run on a copy with bit 0 of one output macro's write data tied
# low must fail, with the BIST reporting the fault.
MBIST_FAULT_DIR = $(LAYOUT_CHECKS)/mbist_fault

check-mbist-final-fault: $(GATE_NETLIST)
	@mkdir -p $(MBIST_FAULT_DIR)
	python3 checks/mbist_damage.py $(GATE_NETLIST) $(MBIST_FAULT_DIR)/$(TOP).v
	@$(MAKE) --no-print-directory check-mbist-final MBIST_NETLIST=$(MBIST_FAULT_DIR)/$(TOP).v \
	  MBIST_RUN=$(MBIST_FAULT_DIR)/run > $(MBIST_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; grep -E "memory BIST|BENCH|^mbist" $(MBIST_FAULT_DIR)/check.log; \
	  test $$status -ne 0 && grep -q "FAIL memory BIST reports a fault" $(MBIST_FAULT_DIR)/run/sim.log \
	  || { echo "memory BIST check did not catch the tied write data bit"; exit 1; }
	@echo "memory BIST check caught the tied write data bit"

# A copy with the first input macro's write enable tied low must fail too.
# The macro's words stay unknown, so the BIST status is shifted out as X,
# and the run must count unknown TDO edges and never print a clean status.
MBIST_FAULT_X_DIR = $(LAYOUT_CHECKS)/mbist_fault_x

check-mbist-final-fault-x: $(GATE_NETLIST)
	@mkdir -p $(MBIST_FAULT_X_DIR)
	python3 checks/mbist_damage.py --write-enable $(GATE_NETLIST) $(MBIST_FAULT_X_DIR)/$(TOP).v
	@$(MAKE) --no-print-directory check-mbist-final MBIST_NETLIST=$(MBIST_FAULT_X_DIR)/$(TOP).v \
	  MBIST_RUN=$(MBIST_FAULT_X_DIR)/run > $(MBIST_FAULT_X_DIR)/check.log 2>&1; \
	  status=$$?; log=$(MBIST_FAULT_X_DIR)/run/sim.log; grep -E "tap_tdo|memory BIST|^BENCH|^mbist" $$log; \
	  test $$status -ne 0 && grep -q "^RUN test=mbist " $$log && grep -qE "^tap_tdo unknown at [1-9][0-9]* rising" $$log \
	    && ! grep -q "memory BIST done, status" $$log \
	  || { echo "memory BIST check did not catch the tied write enable"; exit 1; }
	@echo "memory BIST check caught the tied write enable"

# The same run told to expect the previous revision must fail on both the
# ID register and the IDCODE, so that the revision given in design.json is
# seen to reach the gate-level runs.
REVISION_FAULT_DIR = $(LAYOUT_CHECKS)/revision_fault

.PHONY: check-revision-fault

check-revision-fault: $(GATE_NETLIST)
	@test -n "$(BENCH_REVISION)" || { echo "design.json gives the bench no EXPECTED_REVISION"; exit 1; }
	@mkdir -p $(REVISION_FAULT_DIR)
	@previous=$$(( $(BENCH_REVISION) - 1 )); \
	  $(MAKE) --no-print-directory check-mbist-final MBIST_RUN=$(REVISION_FAULT_DIR)/run \
	    BENCH_DEFINES="$(filter-out EXPECTED_REVISION=%,$(BENCH_DEFINES)) EXPECTED_REVISION=$$previous" \
	    BENCH_REVISION=$$previous > $(REVISION_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; log=$(REVISION_FAULT_DIR)/run/sim.log; grep -E "^RUN|FAIL register ID|FAIL IDCODE|^BENCH" $$log | head -5; \
	  test $$status -ne 0 && grep -q "^RUN test=mbist .*revision=$$previous " $$log \
	    && grep -q "FAIL register ID reads " $$log && grep -q "FAIL IDCODE .* reads " $$log \
	  || { echo "gate-level run did not catch revision $$previous expected on revision $(BENCH_REVISION)"; exit 1; }
	@echo "gate-level run caught the previous revision expected"

# ============================================================================
# SPEF annotation
# ============================================================================

# How many drivers the slow SPEF leaves unannotated, read with the hand-off
# netlist in sta and with the final DEF in openroad. A report for the
# integration notes, not a check.
SPEF_DIR = $(HANDOFF_WORK)/spef_annotation
STA     ?= sta

.PHONY: spef-annotation

spef-annotation: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DEF)
	@mkdir -p $(SPEF_DIR)
	@SPEF_FLOW=flow SPEF_READER=netlist SPEF_NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF_TOP=$(TOP) SPEF_WORK=$(SPEF_DIR) \
	  SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_slow.spef timeout 900 $(STA) -no_splash -exit flow/spef_annotation.tcl \
	  > $(SPEF_DIR)/netlist.log 2>&1 || { tail -5 $(SPEF_DIR)/netlist.log; exit 1; }
	@SPEF_FLOW=flow SPEF_READER=layout SPEF_DEF=$(HANDOFF_DEF) SPEF_WORK=$(SPEF_DIR) \
	  SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_slow.spef timeout 900 $(OPENROAD) -no_splash -exit flow/spef_annotation.tcl \
	  > $(SPEF_DIR)/layout.log 2>&1 || { tail -5 $(SPEF_DIR)/layout.log; exit 1; }
	@grep -h "^spef:" $(SPEF_DIR)/netlist.log $(SPEF_DIR)/layout.log
