# ----------------------------------------------------------------------------
# sim.mk
# Simulator runs of the testbench on a gate-level netlist
# ----------------------------------------------------------------------------

GATE_SIM_LIMIT   ?= 1800
GATE_SIM_THREADS ?= 4

.PHONY: gate-sim

# Runs GATE_TEST of the testbench on GATE_SOURCES with the cell models in
# GATE_MODELS, without specify blocks and from X, in the folder GATE_RUN.
# GATE_ACTIVITY, where given, receives the design's toggles as SAIF. The
# run leaves its log, exit code and wall time for the rule that called it,
# which judges them, so a failed run does not stop make here.
gate-sim:
	@test -n "$(GATE_RUN)" && test -n "$(GATE_TEST)" && test -n "$(GATE_SOURCES)" \
	  || { echo "gate-sim needs GATE_RUN, GATE_TEST and GATE_SOURCES"; exit 1; }
	@mkdir -p $(GATE_RUN)
	rm -f $(GATE_RUN)/sim.log $(GATE_RUN)/sim.status $(GATE_RUN)/sim.seconds $(GATE_ACTIVITY)
	start=$$(date +%s); \
	timeout $(GATE_SIM_LIMIT) $(POPPY) sim --threads $(GATE_SIM_THREADS) --timescale 1ns/1ps -nospecify \
	    $(GATE_SOURCES) $(addprefix -v ,$(GATE_MODELS)) $(addprefix +define+,$(BENCH_DEFINES)) \
	    --top $(BENCH_TOP) +test=$(GATE_TEST) $(GATE_PLUSARGS) \
	    $(if $(GATE_ACTIVITY),--activity $(GATE_ACTIVITY) --activity-scope $(BENCH_TOP).dut) \
	    > $(GATE_RUN)/sim.log 2>&1; \
	  echo $$? > $(GATE_RUN)/sim.status; \
	  echo $$(( $$(date +%s) - start )) > $(GATE_RUN)/sim.seconds
