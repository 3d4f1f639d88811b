# Command lines of the synthesis, layout, simulation and equivalence tools, included by the top Makefile

TOOL_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_SOURCES := rtl/halfband_coefficients_pkg.sv $(filter-out rtl/halfband_coefficients_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Slow corner Liberty, three thresholds, register file last
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rancagua_adc.v
SYNTH = gatesyn

# A fresh checkout dates every file anew, so synthesis follows the content of its inputs
SYNTH_INPUTS := tools/synth.tcl $(RTL_SOURCES) $(CONSTRAINTS)

$(SYNTH_DIR)/inputs.md5: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ md5sum $(SYNTH_INPUTS); echo "threads $(TOOL_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl rancagua_adc $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis of a patched copy of the sources: $(call synthesize_copy,COPY_DIR,OUTPUT_DIR)
# The script finds rtl/ in the folder it runs from, so it runs from the copy.
synthesize_copy = mkdir -p $(2) && cd $(1) && $(SYNTH) $(abspath tools/synth.tcl) rancagua_adc $(abspath $(2)) \
  $(TOOL_THREADS) $(abspath constraints/synthesis.sdc) > $(abspath $(2))/synth.log 2>&1 \
  || (tail -20 $(abspath $(2))/synth.log; false)

# Place and route: runs one Tcl script of the flow and exits
PNR_THREADS ?= $(TOOL_THREADS)
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)

# Simulation
SIM_THREADS ?= $(TOOL_THREADS)
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Scan outputs are taken off both sides, since the
# chains are stitched after synthesis.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR = $(abspath $(shell mkdir -p $(SYNTH_DIR)/eqcheck && readlink -f $(SYNTH_DIR)/eqcheck))
EQ_WALL_SECONDS ?= 3600
EQ_CLOCKS := adc_clk dsp_clk axi_clk scan_clk

$(EQ_DIR)/reference/rancagua_adc.v: $(RTL_SOURCES)
	mkdir -p $(dir $@)
	gatesyn ref --top rancagua_adc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/reference/findings.txt -o $@ $(RTL_SOURCES)

$(EQ_DIR)/job.yaml: tools/eqcheck/job.yaml.in tools/tools.mk
	mkdir -p $(EQ_DIR)
	sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
	    -e 's|@CLOCKS@|$(subst $() ,$(comma) ,$(EQ_CLOCKS))|' \
	    -e 's|@WALL@|$(EQ_WALL_SECONDS)|' -e 's|@THREADS@|$(TOOL_THREADS)|' $< > $@

comma := ,

.PHONY: eqcheck
eqcheck: $(EQ_DIR)/reference/rancagua_adc.v $(EQ_DIR)/job.yaml $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/netlist $(EQ_DIR)/hints
	mkdir -p $(EQ_DIR)/netlist
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/netlist/rancagua_adc.v
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/hints; else mkdir -p $(EQ_DIR)/hints; fi
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# The four tools must be on the path; a missing one fails here rather than as a skipped step
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# CI: equivalence of the stitched netlist
# The top Makefile names this step through CI_EQUIVALENCE_STEP and writes the netlist
# (STITCHED_NETLIST, target stitched-netlist). The inner make takes that netlist as it
# stands and never goes back to the layout.
CI_EQUIVALENCE_STEP := eqcheck

.PHONY: ci-eqcheck
ci-eqcheck: stitched-netlist
	$(MAKE) --no-print-directory -o $(STITCHED_NETLIST) eqcheck EQ_NETLIST=$(STITCHED_NETLIST)

# ---------------------------------------------------------------------------
# Own checks: simulator and power command lines
# scripts/checks.mk names only the variables below. Registers of the kit's cell models get
# their start state from the model generator, and the simulator's own start is left as X.
CHECK_SIM = $(SIM) --timescale 1ns/1ps --threads $(SIM_THREADS)
CHECK_SIM_GATES = $(CHECK_SIM) -nospecify
CHECK_SIM_TOP = --top
CHECK_SIM_INCLUDE = -I
CHECK_SIM_DEFINE = -D
CHECK_SIM_SEED = --seed 1
# SAIF of one scope from a time in ps to the end of the run
CHECK_SIM_ACTIVITY = --activity @FILE@ --activity-from @FROM_PS@ --activity-scope @SCOPE@
CHECK_POWER = $(PNR)
