# Own checks of the targets that the sign-off command does not measure

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(RESULT_DIR)/$(DESIGN).v
CHECK_SPEF ?= $(RESULT_DIR)/$(DESIGN).spef
CHECK_SDC ?= $(RESULT_DIR)/$(DESIGN).sdc
CHECK_SCAN_REPORT ?= $(RESULT_DIR)/reports/scan_chains.rpt
CHECK_SOURCE_DIR ?=
CHECK_RTL ?= $(if $(CHECK_SOURCE_DIR),$(addprefix $(CHECK_SOURCE_DIR)/,$(RTL_SOURCES)),$(RTL_SOURCES))
CHECK_DEFINES ?=
CHECK_BENCH_DIR ?= tb
CHECK_DESIGN ?= design.json
CHECK_SECONDS ?= 1800
SLVT_LIMIT_PCT ?= 35
IDLE_LIMIT_PCT ?= 15

MEMORY_MODEL := tb/models/fakeregfile_128x64.sv
BENCH_SOURCES := $(filter %halfband_coefficients_pkg.sv,$(CHECK_RTL)) \
  $(CHECK_BENCH_DIR)/rancagua_adc_tb_pkg.sv $(CHECK_BENCH_DIR)/rancagua_adc_tb.sv
VERDICT := scripts/check_verdict.sh
CHECK_SIM_DEFINES = $(foreach define,$(CHECK_DEFINES),$(CHECK_SIM_DEFINE) $(define)) $(CHECK_PERIOD_DEFINES)

# Clock periods in ns
# Every check takes its periods from the level's design file. The benches and scripts hold them
# against the specification's periods in the level's limits file, or against the constraints
# that they read, because a bench whose clocks and expectations follow one figure cannot fail
# at a wrong one. An empty period (a file or clock not found) stops the bench's compile.
CHECK_LIMITS ?= signoff/$(DESIGN).limits.toml
clock_period = $(shell python3 scripts/clock_period.py $(1) $(2))
CHECK_ADC_PERIOD_NS ?= $(call clock_period,$(CHECK_DESIGN),adc_clk)
CHECK_DSP_PERIOD_NS ?= $(call clock_period,$(CHECK_DESIGN),dsp_clk)
CHECK_AXI_PERIOD_NS ?= $(call clock_period,$(CHECK_DESIGN),axi_clk)
CHECK_SCAN_PERIOD_NS ?= $(call clock_period,$(CHECK_DESIGN),scan_clk)
SPEC_ADC_PERIOD_NS ?= $(call clock_period,$(CHECK_LIMITS),adc_clk)
SPEC_DSP_PERIOD_NS ?= $(call clock_period,$(CHECK_LIMITS),dsp_clk)
SPEC_AXI_PERIOD_NS ?= $(call clock_period,$(CHECK_LIMITS),axi_clk)
SPEC_SCAN_PERIOD_NS ?= $(call clock_period,$(CHECK_LIMITS),scan_clk)
CHECK_PERIOD_DEFINES = $(foreach clock,ADC DSP AXI SCAN,$(CHECK_SIM_DEFINE) $(clock)_PERIOD_NS=$(CHECK_$(clock)_PERIOD_NS) \
  $(CHECK_SIM_DEFINE) SPEC_$(clock)_PERIOD_NS=$(SPEC_$(clock)_PERIOD_NS))
CHECK_PERIODS = adc_clk $(CHECK_ADC_PERIOD_NS) dsp_clk $(CHECK_DSP_PERIOD_NS) axi_clk $(CHECK_AXI_PERIOD_NS) \
  scan_clk $(CHECK_SCAN_PERIOD_NS)
PERIOD_PACKAGE := scripts/clock_periods_pkg.sv

# Level
# Release 1.0 takes the defaults. A level made by an ECO on the routed database of an earlier
# release names that release's layout directory and the ports and registers that the ECO adds, and
# checks its patched sources (CHECK_SOURCE_DIR) with the bench defines of its new ports, as in
#   make own-checks check-floorplan check-placed clock-report RESULT_DIR=build/rancagua_adc_eco1
#     CHECK_DIR=build/checks-eco1 CHECK_SOURCE_DIR=build/eco/src CHECK_BENCH_DIR=build/eco/src/tb
#     CHECK_DESIGN=eco/design.json CHECK_LIMITS=signoff/rancagua_adc_eco1.limits.toml CHECK_DEFINES=AGC_VALID
#     CHECK_BASE_DIR=build/rancagua_adc CHECK_NEW_PORTS=agc_valid CHECK_NEW_FLOPS=agc_valid_out
#     METASTABILITY_SIGNOFF=build/signoff/rancagua_adc_eco1/timing/func/SS/sta.tsv
# A level laid out anew by the stages in the outline of an earlier layout names that layout
# (CHECK_REFERENCE_DIR), whose outline and pins its final DEF must keep. The 1.4 GHz grade is such
# a level, see GRADE_CHECK_VARIABLES in grade_1g4/grade.mk.
# The logs of the layout checks and the clock report go to CHECK_LOG_DIR and CLOCK_REPORT_DIR, by
# default the level's own layout directory.
CHECK_REFERENCE_DIR ?=
CHECK_BASE_DIR ?=
CHECK_NEW_PORTS ?=
CHECK_NEW_FLOPS ?=
CHECK_LOG_DIR ?= $(LOG_DIR)
CLOCK_REPORT_DIR ?= $(RESULT_DIR)/reports
CHECK_CHAIN_LENGTHS ?= 0
CHECK_MOVED_FLOPS ?=
CHECK_INHERITED_OUTLINE ?= 0
CHECK_LEVEL_ENV = CHECK_BASE_DIR=$(CHECK_BASE_DIR) CHECK_REFERENCE_DIR=$(CHECK_REFERENCE_DIR) CHECK_CHAIN_LENGTHS=$(CHECK_CHAIN_LENGTHS) \
  CHECK_NEW_PORTS="$(CHECK_NEW_PORTS)" CHECK_NEW_FLOPS="$(CHECK_NEW_FLOPS)" CHECK_MOVED_FLOPS="$(CHECK_MOVED_FLOPS)" \
  CHECK_INHERITED_OUTLINE=$(CHECK_INHERITED_OUTLINE)

# Typical corner Liberty of the three thresholds
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
POWER_LIBERTY := $(TYPICAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
POWER_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# Cell models from Liberty
# The unknown start serves the scan, capture and four-state benches. The power runs start every
# register and latch at random, as the sign-off's gate simulation does, because a netlist that
# starts unknown keeps some synchronously reset logic at X through its reset.
CELLS_RTL := $(CHECK_DIR)/cells/rtl.v
CELLS_UNKNOWN := $(CHECK_DIR)/cells/unknown.v
CELLS_RANDOM := $(CHECK_DIR)/cells/random.v

$(CELLS_RTL): $(CHECK_RTL) scripts/liberty_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/liberty_models.py $(TYPICAL_LIBS) $(addprefix --netlist ,$(CHECK_RTL)) -o $@

$(CHECK_DIR)/cells/%.v: $(CHECK_NETLIST) scripts/liberty_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/liberty_models.py $(TYPICAL_LIBS) --netlist $(CHECK_NETLIST) --start $* -o $@

.PHONY: own-checks check-scan-shift check-capture check-capture-netlist check-fourstate check-bench-four-state \
  check-idle-ratio check-slvt-share metastability

own-checks: check-slvt-share check-scan-shift check-capture check-capture-netlist check-fourstate check-bench-four-state \
  check-idle-ratio metastability

# Scan shift through every chain of the final netlist, and the test enable of its clock gates
SCAN_DIR := $(CHECK_DIR)/scan_shift

check-scan-shift: $(CELLS_UNKNOWN)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/sim.log
	@python3 scripts/scan_shift/trace_chains.py $(CHECK_NETLIST) --report $(CHECK_SCAN_REPORT) \
	  --header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/trace.log; \
	  timeout $(CHECK_SECONDS) $(CHECK_SIM_GATES) $(CHECK_SIM_DEFINES) $(CHECK_SIM_INCLUDE) $(SCAN_DIR) $(CELLS_UNKNOWN) \
	    $(CHECK_NETLIST) $(MEMORY_MODEL) $(PERIOD_PACKAGE) scripts/scan_shift/scan_shift_tb.sv $(CHECK_SIM_TOP) scan_shift_tb \
	    > $(SCAN_DIR)/sim.log 2>&1; \
	  $(VERDICT) $(SCAN_DIR)/sim.log scan-shift $$? && test $$status -eq 0

# Capture pulses of both clock controllers, on the RTL and on the final netlist
CAPTURE_DIR := $(CHECK_DIR)/capture

check-capture: $(CELLS_RTL)
	@mkdir -p $(CAPTURE_DIR)
	@timeout $(CHECK_SECONDS) $(CHECK_SIM) $(CHECK_SIM_DEFINES) $(CELLS_RTL) $(CHECK_RTL) $(MEMORY_MODEL) \
	  $(PERIOD_PACKAGE) scripts/capture/capture_tb.sv $(CHECK_SIM_TOP) capture_tb > $(CAPTURE_DIR)/rtl.log 2>&1; \
	  $(VERDICT) $(CAPTURE_DIR)/rtl.log capture $$?

check-capture-netlist: $(CELLS_UNKNOWN)
	@mkdir -p $(CAPTURE_DIR)
	@timeout $(CHECK_SECONDS) $(CHECK_SIM_GATES) $(CHECK_SIM_DEFINE) NETLIST $(CHECK_SIM_DEFINES) $(CELLS_UNKNOWN) \
	  $(CHECK_NETLIST) $(MEMORY_MODEL) $(PERIOD_PACKAGE) scripts/capture/capture_tb.sv $(CHECK_SIM_TOP) capture_tb \
	  > $(CAPTURE_DIR)/netlist.log 2>&1; \
	  $(VERDICT) $(CAPTURE_DIR)/netlist.log capture $$?

# Control outputs known after reset, four-state RTL from an unknown start
FOURSTATE_DIR := $(CHECK_DIR)/fourstate

check-fourstate: $(CELLS_RTL)
	@mkdir -p $(FOURSTATE_DIR)
	@timeout $(CHECK_SECONDS) $(CHECK_SIM) $(CHECK_SIM_DEFINES) $(CELLS_RTL) $(CHECK_RTL) $(MEMORY_MODEL) \
	  $(PERIOD_PACKAGE) scripts/fourstate/fourstate_tb.sv $(CHECK_SIM_TOP) fourstate_tb > $(FOURSTATE_DIR)/rtl.log 2>&1; \
	  $(VERDICT) $(FOURSTATE_DIR)/rtl.log fourstate $$?

# Every run of the level's bench with four states, RTL with the bench's memory model
# The sign-off runs the bench with two states, where the bench's checks for unknown outputs cannot fire.
BENCH_FOUR_STATE_DIR := $(CHECK_DIR)/bench_four_state

check-bench-four-state: $(CELLS_RTL)
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@timeout $(CHECK_SECONDS) python3 scripts/bench_four_state.py --design $(CHECK_DESIGN) \
	  --period-ns "$(CHECK_ADC_PERIOD_NS)" --limits $(CHECK_LIMITS) --out $(BENCH_FOUR_STATE_DIR) \
	  -- $(CHECK_SIM) $(CHECK_SIM_INCLUDE) $(CHECK_BENCH_DIR) $(CELLS_RTL) $(CHECK_RTL) \
	  $(IDLE_MEMORY_MODEL) $(BENCH_SOURCES) $(CHECK_SIM_TOP) rancagua_adc_tb $(CHECK_SIM_SEED) \
	  > $(BENCH_FOUR_STATE_DIR)/check.log 2>&1; \
	  $(VERDICT) $(BENCH_FOUR_STATE_DIR)/check.log bench-four-state $$?

# Idle against workload standard-cell power, final netlist with parasitics
IDLE_DIR := $(CHECK_DIR)/idle_ratio
IDLE_MEMORY_MODEL := $(CHECK_BENCH_DIR)/models/$(notdir $(MEMORY_MODEL))

check-idle-ratio: $(CELLS_RTL) $(CELLS_RANDOM)
	@mkdir -p $(IDLE_DIR)
	@RTL_BENCH="$(CHECK_SIM) $(CHECK_SIM_INCLUDE) $(CHECK_BENCH_DIR) $(CELLS_RTL) $(CHECK_RTL) $(IDLE_MEMORY_MODEL) \
	    $(filter-out $(CHECK_RTL),$(BENCH_SOURCES)) $(CHECK_SIM_TOP) rancagua_adc_tb +period_ns=$(CHECK_ADC_PERIOD_NS)" \
	  NETLIST_BENCH="$(CHECK_SIM_GATES) $(CHECK_SIM_SEED) $(CHECK_SIM_INCLUDE) $(CHECK_BENCH_DIR) $(CELLS_RANDOM) \
	    $(CHECK_NETLIST) $(IDLE_MEMORY_MODEL) $(BENCH_SOURCES) scripts/idle_ratio/power_top.sv $(CHECK_SIM_TOP) power_top \
	    +period_ns=$(CHECK_ADC_PERIOD_NS)" \
	  IDLE_CLOCKS="adc_clk $(CHECK_ADC_PERIOD_NS) dsp_clk $(CHECK_DSP_PERIOD_NS)" \
	  ACTIVITY_OPTIONS="$(CHECK_SIM_ACTIVITY)" POWER_TOOL="$(CHECK_POWER)" \
	  POWER_LEFS="$(POWER_LEF)" POWER_LIBS="$(POWER_LIBERTY)" POWER_NETLIST=$(CHECK_NETLIST) \
	  POWER_SPEF=$(CHECK_SPEF) POWER_SDC=$(CHECK_SDC) \
	  scripts/idle_ratio/idle_ratio.sh $(IDLE_DIR) $(IDLE_LIMIT_PCT) $(CHECK_SECONDS) > $(IDLE_DIR)/check.log 2>&1; \
	  $(VERDICT) $(IDLE_DIR)/check.log idle-ratio $$?

# SLVT share of the final netlist's standard cells
check-slvt-share:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/slvt_share.py $(CHECK_NETLIST) --limit-pct $(SLVT_LIMIT_PCT) > $(CHECK_DIR)/slvt_share.log 2>&1; \
	  $(VERDICT) $(CHECK_DIR)/slvt_share.log slvt-share $$?

# Upset rates of the synchronizers on the final layout, slow corner
# The limit holds for the whole block as well as for each group.
METASTABILITY_DIR := $(CHECK_DIR)/metastability
METASTABILITY_MIN_YEARS ?= 400
METASTABILITY_JOBS ?= 3
METASTABILITY_SIGNOFF ?= build/signoff/$(DESIGN)/timing/func/SS/sta.tsv
METASTABILITY_SCRIPTS := scripts/metastability

metastability:
	@rm -rf $(METASTABILITY_DIR)
	@mkdir -p $(METASTABILITY_DIR)
	@{ timeout $(CHECK_SECONDS) python3 $(METASTABILITY_SCRIPTS)/synchronizers.py --netlist $(CHECK_NETLIST) \
	    --out $(METASTABILITY_DIR) && \
	  META_DIR=$(METASTABILITY_DIR) timeout $(CHECK_SECONDS) $(PNR) $(METASTABILITY_SCRIPTS)/resolve_paths.tcl && \
	  timeout $(CHECK_SECONDS) python3 $(METASTABILITY_SCRIPTS)/flop_meta.py --corner ss --jobs $(METASTABILITY_JOBS) \
	    --out $(METASTABILITY_DIR) --cell $$(cat $(METASTABILITY_DIR)/first_stages.txt) && \
	  timeout $(CHECK_SECONDS) python3 $(METASTABILITY_SCRIPTS)/flop_meta.py --corner ss --jobs $(METASTABILITY_JOBS) \
	    --out $(METASTABILITY_DIR) --cell $$(cat $(METASTABILITY_DIR)/release_stages.txt) --pin SETN && \
	  timeout $(CHECK_SECONDS) python3 $(METASTABILITY_SCRIPTS)/summary.py --out $(METASTABILITY_DIR) \
	    --netlist $(CHECK_NETLIST) --signoff "$(METASTABILITY_SIGNOFF)" --min-years $(METASTABILITY_MIN_YEARS) \
	    --clock adc_clk "$(CHECK_ADC_PERIOD_NS)" --clock dsp_clk "$(CHECK_DSP_PERIOD_NS)" \
	    --clock axi_clk "$(CHECK_AXI_PERIOD_NS)"; } \
	  > $(METASTABILITY_DIR)/check.log 2>&1; \
	  $(VERDICT) $(METASTABILITY_DIR)/check.log metastability $$?
