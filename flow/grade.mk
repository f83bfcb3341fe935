# ----------------------------------------------------------------------------
# grade.mk
# Timing and workload power at faster speed grades
# ----------------------------------------------------------------------------

GRADE_DIR    = $(BUILD)/grade
GRADE_DB    ?= $(PNR_DIR)/6_route.odb
GRADE_SPEF  ?= $(ROUTED_SPEF)
GRADE_LIMIT ?= 1800

# Periods of clk and dig_clk in ps, then in ns for the testbench
GRADE_NAMES ?= 1000 909
GRADE_1000   = 1000.0 1066.7 1     1.0667
GRADE_909    = 909.0  969.6  0.909 0.9696

grade_clk_ps  = $(word 1,$(GRADE_$(1)))
grade_dig_ps  = $(word 2,$(GRADE_$(1)))
grade_clk_ns  = $(word 3,$(GRADE_$(1)))
grade_dig_ns  = $(word 4,$(GRADE_$(1)))

# name:clk:dig_clk of each grade, for the shell
GRADE_PERIODS = $(foreach name,$(GRADE_NAMES),$(name):$(call grade_clk_ps,$(name)):$(call grade_dig_ps,$(name)))

.PHONY: grade-timing grade-activity grade-power

# ============================================================================
# Timing of the routed layout
# ============================================================================

# The layout is read as it stands. It is no prerequisite, because its stamp
# would start the layout stages again. Each grade has a session of its own,
# since constraints with reference pins cannot be read twice in one.
grade-timing: THREADS = 4
grade-timing:
	@test -s $(GRADE_DB) || { echo "no layout in $(GRADE_DB)"; exit 1; }
	@test -s $(GRADE_SPEF) || { echo "no extraction in $(GRADE_SPEF)"; exit 1; }
	@mkdir -p $(GRADE_DIR)
	@failed=0; for periods in $(GRADE_PERIODS); do \
	  set -- $$(echo $$periods | tr : ' '); log=$(GRADE_DIR)/timing_$$1.log; \
	  SDC=$(PNR_SDC) SHIFT_SDC=$(SHIFT_SDC) CHECK_FLOW=flow GRADE_DB=$(GRADE_DB) GRADE_SPEF=$(GRADE_SPEF) \
	    GRADE_CLK_PS=$$2 GRADE_DIG_PS=$$3 GRADE_REPORT=$(GRADE_DIR)/timing_$$1.txt \
	    timeout $(GRADE_LIMIT) $(PNR_RUN) flow/grade_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(grade|FAIL)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^grade .* done in" $$log; then \
	    echo "grade timing failed at $$2 ps (exit $$status), log in $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# ============================================================================
# Workload activity on the final netlist
# ============================================================================

# The netlist is read as it stands too, and the runs follow its content.
$(GRADE_DIR)/netlist.sha256: FORCE
	@test -s $(GATE_NETLIST) || { echo "no gate-level netlist in $(GATE_NETLIST)"; exit 1; }
	$(call content_stamp,echo workload seed 1 revision $(BENCH_REVISION), \
	    $(GATE_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) design.json)

# The workload run of the sign-off's power check, at the grade's periods
$(GRADE_DIR)/workload_%.saif: $(GRADE_DIR)/netlist.sha256
	@test -n "$(GRADE_$*)" || { echo "no grade $* in GRADE_NAMES"; exit 1; }
	@test -n "$(BENCH_REVISION)" || { echo "design.json gives the bench no EXPECTED_REVISION"; exit 1; }
	@rm -f $@
	@$(MAKE) --no-print-directory gate-sim GATE_RUN=$(GRADE_DIR)/workload_$* GATE_TEST=workload \
	  GATE_SOURCES="$(GATE_NETLIST) $(MACRO_MODELS) $(BENCH_FILES)" \
	  GATE_PLUSARGS="+seed=1 +period_ns=$(call grade_clk_ns,$*) +dig_period_ns=$(call grade_dig_ns,$*)" \
	  GATE_ACTIVITY=$(GRADE_DIR)/workload_$*/activity.saif
	@run=$(GRADE_DIR)/workload_$*; \
	  grep -E "^(RUN|BENCH)" $$run/sim.log || tail -5 $$run/sim.log; \
	  echo "workload at $(call grade_clk_ns,$*) ns: exit $$(cat $$run/sim.status) in $$(cat $$run/sim.seconds) s"; \
	  periods="clk_period=$$(printf %.4f $(call grade_clk_ns,$*)) ns dig_period=$$(printf %.4f $(call grade_dig_ns,$*)) ns"; \
	  test "$$(cat $$run/sim.status)" = 0 && grep -qx "BENCH PASS" $$run/sim.log \
	    && grep -q "^RUN test=workload seed=1 revision=$(BENCH_REVISION) $$periods$$" $$run/sim.log \
	    && test -s $$run/activity.saif \
	  || { echo "workload run at $(call grade_clk_ns,$*) ns failed, log in $$run/sim.log"; exit 1; }
	cp $(GRADE_DIR)/workload_$*/activity.saif $@

grade-activity: $(foreach name,$(GRADE_NAMES),$(GRADE_DIR)/workload_$(name).saif)
	@ls -l $^

# ============================================================================
# Workload power of the final layout
# ============================================================================

# At the typical corner, with the register-file views of make views
grade-power: THREADS = 4
grade-power: $(foreach name,$(GRADE_NAMES),$(GRADE_DIR)/workload_$(name).saif) $(MACRO_VIEWS)
	@test -s $(FINAL_DB) || { echo "no layout in $(FINAL_DB)"; exit 1; }
	@test -s $(FINAL_SPEF) || { echo "no extraction in $(FINAL_SPEF)"; exit 1; }
	@failed=0; for periods in $(GRADE_PERIODS); do \
	  set -- $$(echo $$periods | tr : ' '); log=$(GRADE_DIR)/power_$$1.log; \
	  SDC=$(PNR_SDC) CHECK_FLOW=flow GRADE_DB=$(FINAL_DB) GRADE_SPEF=$(FINAL_SPEF) \
	    GRADE_SAIF=$(GRADE_DIR)/workload_$$1.saif GRADE_SCOPE=$(BENCH_TOP)/dut GRADE_VIEWS="$(MACRO_VIEWS)" \
	    GRADE_CLK_PS=$$2 GRADE_DIG_PS=$$3 GRADE_REPORT=$(GRADE_DIR)/power_$$1.txt \
	    timeout $(GRADE_LIMIT) $(PNR_RUN) flow/grade_power.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(power|FAIL)" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^power .* done in" $$log; then \
	    echo "grade power failed at $$2 ps (exit $$status), log in $$log"; failed=1; fi; \
	done; test $$failed -eq 0
