# ----------------------------------------------------------------------------
# tools.mk
# Tool calls for synthesis, equivalence, layout and simulation
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
LAYPNR   ?= laypnr
POPPY    ?= poppy
# Layout repeats exactly only at one thread count, and the recorded runs
# use eight
THREADS  ?= 8
TIMEOUT  ?= 3600

comma := ,
empty :=
space := $(empty) $(empty)

LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT, \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Layout repair also takes SLVT cells, which a checked netlist may hold.
EQ_LIBS   = $(filter-out %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(SLOW_LIBS)) \
            $(foreach kind,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
              OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz, \
              $(LIB_DIR)/asap7sc7p5t_$(kind)) \
            $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

# Rewrites a stamp only when the content hashes of its inputs change, so
# that later stages follow content rather than dates.
define content_stamp
	@mkdir -p $(dir $@)
	@( set -e; $(1); sha256sum $(2) ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Tools on the machine
# ============================================================================

# Every tool that the build calls must be on PATH before anything runs.
TOOL_COMMANDS = $(GATESYN) $(EQCHECK) $(LAYPNR) $(POPPY)

.PHONY: tools-present
tools-present:
	@missing=0; for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; test $$missing -eq 0

# ============================================================================
# Synthesis
# ============================================================================

SYN_SCRIPT = tools/synth.tcl

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(GATESYN) --version; echo top $(TOP) threads $(THREADS), \
	    $(SYN_SCRIPT) $(SYN_SDC) $(RTL_FILES))

# The RTL changes under other hands, so synthesis reads a copy that stays
# beside the netlist as the reference for its equivalence check.
$(SYN_NETLIST) $(SYN_DIR)/counts.rpt &: $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_NETLIST) $(SYN_DIR)/counts.rpt $(SYN_DIR)/stages $(SYN_DIR)/src
	mkdir -p $(SYN_DIR)/src && cp --parents $(RTL_FILES) $(SYN_DIR)/src/
	THREADS=$(THREADS) timeout $(TIMEOUT) $(GATESYN) $(SYN_SCRIPT) $(TOP) $(SYN_DIR) $(SYN_SDC) $(addprefix $(SYN_DIR)/src/,$(RTL_FILES)) \
	    > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYN_DIR)/synth.log
	@grep -q "FLOW-040" $(SYN_DIR)/synth.log && grep -q "PROOF-001" $(SYN_DIR)/synth.log
	@test -s $(SYN_NETLIST) && grep -q '^Unit' $(SYN_DIR)/counts.rpt && grep -q '^Clock domain' $(SYN_DIR)/counts.rpt

# ============================================================================
# Equivalence of a netlist against the RTL
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below.
EQ_NAME  = $(subst /,_,$(basename $(NETLIST)))
EQ_DIR   = $(realpath $(BUILD))/eqcheck/$(EQ_NAME)
EQ_STAGES ?= $(dir $(NETLIST))stages

# The RTL that a synthesized netlist was built from, else the current one
EQ_SRC    = $(dir $(NETLIST))src
EQ_RTL   ?= $(if $(wildcard $(EQ_SRC)),$(shell find $(EQ_SRC) -name '*.sv' | sort),$(RTL_FILES))
EQ_CLOCKS = clk, dig_clk, reg_clk, tap_tck

$(EQ_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(GATESYN) --version; $(EQCHECK) --version; echo top $(TOP) clocks $(EQ_CLOCKS), \
	    tools/tools.mk $(NETLIST) $(EQ_RTL))

# Scan outputs are taken off both designs, since chains are stitched in
# layout. In the netlist their nets stay as wires.
$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@test -n "$(NETLIST)" || { echo "give NETLIST=path"; exit 1; }
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/eqcheck.log $@
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -n -e 'if (/^module\s+$(TOP)\b/) { $$head = 1 }' \
	    -e 'if ($$head == 1) { $$ports .= $$_; next unless /\);/;' \
	    -e '    $$ports =~ s/,\s*scan_out\b(?=\s*[,)])//s; $$ports =~ s/\(\s*scan_out\s*,\s*/(/s;' \
	    -e '    print $$ports; $$head = 2; next }' \
	    -e 'if ($$head == 2) { s/^(\s*)output(.*)\bscan_out;/$$1wire$$2scan_out;/; $$head = 3 if /^endmodule/ }' \
	    -e 'print' $(NETLIST) > $(EQ_DIR)/in/net.v
	@grep -q "wire .*scan_out;" $(EQ_DIR)/in/net.v || { echo "scan_out not found in $(NETLIST)"; exit 1; }
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(TIMEOUT)"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && timeout $$(( $(TIMEOUT) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status (0 only is a pass)"; exit 1; fi
	touch $@

# The placed layout, with its scan chains, against the RTL that its netlist
# was synthesized from. The synthesis hints still guide the search.
PLACED_DB      ?= $(or $(PNR_DIR),$(BUILD)/pnr)/3_global_place.odb
PLACED_NETLIST  = $(BUILD)/eqcheck/netlists/3_global_place.v

$(BUILD)/eqcheck/netlists/inputs.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$(LAYPNR) --version, $(PLACED_DB))

$(PLACED_NETLIST): $(BUILD)/eqcheck/netlists/inputs.sha256
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL_ASAP7_75t_R} %s\n' $(PLACED_DB) $@ > $(@D)/write_netlist.tcl
	$(PNR_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	@test -s $@

.PHONY: equivalence-placed
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED_NETLIST) EQ_STAGES=$(SYN_DIR)/stages \
	    EQ_RTL="$(sort $(shell find $(SYN_DIR)/src -name '*.sv'))"

# ============================================================================
# Layout and simulation
# ============================================================================

# Runs one layout script and exits; the layout's own rules call it. Layout
# scripts keep to OpenROAD's commands.
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Repair on extracted wires after detailed routing, which the route stage
# sources
ROUTED_REPAIR = tools/routed_repair.tcl

# Sequential cells for the clock gates, simple ones for the revision tie cells
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
POPPY_SIM   = $(POPPY) sim $(addprefix -v ,$(CELL_MODELS))

# Elaboration of the RTL with the macro models and the kit's cell models
$(BUILD)/elab/inputs.sha256: FORCE
	$(call content_stamp,$(POPPY) --version, $(RTL_FILES) $(wildcard rtl/macros/*.v) $(CELL_MODELS))

$(BUILD)/elab/elab.log: $(BUILD)/elab/inputs.sha256
	$(POPPY) elab $(RTL_FILES) $(wildcard rtl/macros/*.v) $(addprefix -v ,$(CELL_MODELS)) --top $(TOP) > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@
