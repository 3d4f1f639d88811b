# Release 1.3: release 1.1 with its standard-cell power recovered by clock gates on the register groups
#
# rtl/, tb/ and model/ stay at release 1.0. The release 1.1 patches in eco/ and the level's own RTL
# patch are applied to a copy under build/, which the level synthesizes at release 1.1's periods and
# lays out anew, in the outline and with the pins of release 1.1.

LP_LEVEL := $(DESIGN)_lp
LP_DIR := build/lp
LP_SOURCE_DIR := $(LP_DIR)/src
LP_PATCHES := $(ECO_PATCHES) lp/rtl.patch
LP_RTL := $(addprefix $(LP_SOURCE_DIR)/,$(RTL_SOURCES))
LP_RESULT_DIR := build/$(LP_LEVEL)

# Patched copy
$(LP_DIR)/sources.md5: FORCE
	@mkdir -p $(LP_DIR)
	@md5sum $(ECO_COPIED) $(wildcard $(LP_PATCHES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SOURCE_DIR)/applied.txt: $(LP_DIR)/sources.md5
	@rm -rf $(LP_SOURCE_DIR)
	@mkdir -p $(LP_SOURCE_DIR)
	@cp --parents $(ECO_COPIED) $(LP_SOURCE_DIR)
	@for patch in $(LP_PATCHES); do \
	  test -f $$patch || { echo "lp: $$patch is missing"; exit 1; }; \
	  patch -d $(LP_SOURCE_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "lp: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.new; \
	done
	@mv $@.new $@
	@echo "lp: applied $$(cat $@ | tr '\n' ' ')to a copy in $(LP_SOURCE_DIR)"

.PHONY: lp-sources lp-synth lp-layout lp-stitch lp-place lp-cts lp-route lp-gds
lp-sources: $(LP_SOURCE_DIR)/applied.txt

# Synthesis at release 1.1's periods
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/rancagua_adc.v

$(LP_SYNTH_DIR)/inputs.md5: FORCE $(LP_SOURCE_DIR)/applied.txt
	@mkdir -p $(LP_SYNTH_DIR)
	@{ md5sum tools/synth.tcl $(LP_RTL) $(CONSTRAINTS); echo "threads $(TOOL_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.md5
	$(call synthesize_copy,$(LP_SOURCE_DIR),$(LP_SYNTH_DIR))

lp-synth: $(LP_SYNTH_NETLIST)

# Layout
# The stages of release 1.0, run by a second make with the level's netlist and settings
LP_START_DEF := build/$(ECO_LEVEL)/9_final.def
LP_FLOORPLAN := $(LP_DIR)/floorplan_start.tcl
LP_SCAN_ORDER := $(LP_DIR)/scan_order_axi.txt
LP_SCAN_LENGTHS := $(LP_DIR)/scan_lengths.txt
LP_LAYOUT_VARIABLES := RESULT_DIR=$(LP_RESULT_DIR) NETLIST=$(LP_SYNTH_NETLIST) \
  FLOW_GRADE=lp FLOORPLAN_START=$(LP_FLOORPLAN) SCAN_ORDER_REFERENCE=$(LP_SCAN_ORDER) \
  SCAN_LENGTH_REFERENCE=$(LP_SCAN_LENGTHS)

# Outline and pins of release 1.1
$(LP_FLOORPLAN): $(ECO_RESULT_DIR)/9_final.odb scripts/def_floorplan.py
	@mkdir -p $(dir $@)
	python3 scripts/def_floorplan.py $(LP_START_DEF) -o $@

# Order of the register port's chain in release 1.1, the last of its 16
$(LP_SCAN_ORDER): $(ECO_RESULT_DIR)/9_final.odb scripts/scan_order.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_order.py $(ECO_RESULT_DIR)/$(DESIGN).v --chain 15 -o $@

# Chain lengths of release 1.1 by scan port
$(LP_SCAN_LENGTHS): $(ECO_RESULT_DIR)/9_final.odb scripts/scan_order.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_order.py $(ECO_RESULT_DIR)/$(DESIGN).v --lengths 16 -o $@

lp-layout: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) final

lp-place: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) place

lp-stitch: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) stitch

lp-cts: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) cts

lp-route: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) route

lp-gds: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	@$(MAKE) --no-print-directory $(LP_LAYOUT_VARIABLES) gds

# Trial tree
# The tree after its stage, with placement parasitics, in func and capture at SS and in func at FF,
# before the layout is routed
LP_TRIAL_MODES := func:slow capture:slow func:fast

.PHONY: lp-trial-tree
lp-trial-tree: lp-cts
	@for entry in $(LP_TRIAL_MODES); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  RESULT_DIR=$(LP_RESULT_DIR) FLOW_GRADE=lp TRIAL_MODE=$$mode TRIAL_CORNER=$$corner \
	    $(PNR) scripts/trial_tree.tcl > $(LP_RESULT_DIR)/logs/trial_tree_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LP_RESULT_DIR)/logs/trial_tree_$${mode}_$$corner.log; exit 1; }; \
	done; cat $(LP_RESULT_DIR)/reports/trial_tree.*.txt

# Own checks of the level
# The level is laid out by the stages, so its checks take the layout variables above, which keep
# the stages' stamps. Its outline, pins and scan targets are judged against the final layout of
# release 1.1.
LP_CHECK_VARIABLES := $(LP_LAYOUT_VARIABLES) CHECK_DIR=build/checks-lp \
  CHECK_SOURCE_DIR=$(LP_SOURCE_DIR) CHECK_BENCH_DIR=$(LP_SOURCE_DIR)/tb CHECK_DESIGN=lp/design.json \
  CHECK_DEFINES=AGC_VALID CHECK_LIMITS=signoff/$(LP_LEVEL).limits.toml CHECK_REFERENCE_DIR=$(ECO_RESULT_DIR) \
  CHECK_CHAIN_LENGTHS=1 METASTABILITY_SIGNOFF=build/signoff/$(LP_LEVEL)/timing/func/SS/sta.tsv

.PHONY: lp-checks
lp-checks: $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)
	$(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) own-checks clock-report check-floorplan

# Layout picture of the level, from its final database
.PHONY: lp-picture
lp-picture: lp-layout
	$(PYTHON_EXE) scripts/layout_picture.py $(LP_RESULT_DIR)/9_final.def runs/layout_lp.png $(LAYOUT_LEFS)

# Access bridge at an adc reset
# The bridge and the register port of release 1.1, which release 1.3 keeps unchanged, against a
# model of the adc registers that answers after a set number of adc cycles. The broken target
# runs the bench on two edited bridges and succeeds only when the bench fails on each: one passes
# on its held response when the reset reaches the axi end first, the other lets the acknowledge
# win when both arrive on the same axi_clk edge.
BRIDGE_RESET_DIR := build/bridge-reset
BRIDGE_RESET_BENCH := lp/tb/access_bridge_reset_tb.sv
BRIDGE_RESET_SECONDS := 300
BRIDGE_RESET_MUTANTS := held tie
BRIDGE_RESET_EDIT_held := /axi_response <= pending || axi_request;/{n;s/axi_error <= 1'b1;/axi_error <= response_error; axi_rdata <= response_rdata;/;}
BRIDGE_RESET_EDIT_tie := 0,/if (axi_reset || adc_cause_seen) begin/s//if ((axi_reset || adc_cause_seen) \&\& !(pending \&\& req \&\& ack_seen)) begin/

lp-bridge-reset lp-bridge-reset-broken: CHECK_DESIGN := lp/design.json
lp-bridge-reset lp-bridge-reset-broken: CHECK_LIMITS := signoff/$(LP_LEVEL).limits.toml

# $(call bridge_reset_sim,BRIDGE_FILE,LOG)
bridge_reset_sim = timeout $(BRIDGE_RESET_SECONDS) $(CHECK_SIM) $(CHECK_PERIOD_DEFINES) $(ECO_SOURCE_DIR)/rtl/sync_bit.sv \
  $(1) $(ECO_SOURCE_DIR)/rtl/axil_regs.sv $(PERIOD_PACKAGE) $(BRIDGE_RESET_BENCH) \
  $(CHECK_SIM_TOP) access_bridge_reset_tb > $(2) 2>&1

.PHONY: lp-bridge-reset lp-bridge-reset-broken
lp-bridge-reset: $(ECO_SOURCE_DIR)/applied.txt
	@mkdir -p $(BRIDGE_RESET_DIR)
	@$(call bridge_reset_sim,$(ECO_SOURCE_DIR)/rtl/access_bridge.sv,$(BRIDGE_RESET_DIR)/sim.log); \
	  $(VERDICT) $(BRIDGE_RESET_DIR)/sim.log bridge-reset $$?

# Only the bench's own verdict on the order counts as a failure here, not a crash or a time-out
lp-bridge-reset-broken: $(ECO_SOURCE_DIR)/applied.txt
	@for mutant in $(BRIDGE_RESET_MUTANTS); do \
	  mkdir -p $(BRIDGE_RESET_DIR)/$$mutant; \
	  case $$mutant in \
	    held) edit="$(BRIDGE_RESET_EDIT_held)" ;; \
	    tie) edit="$(BRIDGE_RESET_EDIT_tie)" ;; \
	  esac; \
	  sed -e "$$edit" $(ECO_SOURCE_DIR)/rtl/access_bridge.sv > $(BRIDGE_RESET_DIR)/$$mutant/access_bridge.sv; \
	  if cmp -s $(ECO_SOURCE_DIR)/rtl/access_bridge.sv $(BRIDGE_RESET_DIR)/$$mutant/access_bridge.sv; then \
	    echo "FAIL bridge-reset-broken: the $$mutant edit changed nothing"; exit 1; \
	  fi; \
	  $(call bridge_reset_sim,$(BRIDGE_RESET_DIR)/$$mutant/access_bridge.sv,$(BRIDGE_RESET_DIR)/$$mutant/sim.log); \
	  if grep -q "^PASS bridge-reset: " $(BRIDGE_RESET_DIR)/$$mutant/sim.log; then \
	    echo "FAIL bridge-reset-broken: the bench passed the $$mutant bridge"; exit 1; \
	  elif ! grep -q "^FAIL bridge-reset: .*reset first.*expected SLVERR" $(BRIDGE_RESET_DIR)/$$mutant/sim.log; then \
	    echo "FAIL bridge-reset-broken: the $$mutant bridge did not fail on the order (log $(BRIDGE_RESET_DIR)/$$mutant/sim.log)"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL bridge-reset: " $(BRIDGE_RESET_DIR)/$$mutant/sim.log; \
	  echo "PASS bridge-reset-broken: the bench fails on the $$mutant bridge"; \
	done

# Lock-step bench of the gated half-band decimator
# Release 1.1's decimator is renamed so that it can stand beside the gated one, and the group
# gate's cell takes its model from the typical corner Liberty.
LP_BENCH_DIR := $(LP_DIR)/tb
LP_REFERENCE := $(LP_BENCH_DIR)/halfband_reference.sv
LP_CELLS := $(LP_BENCH_DIR)/cells.v
LP_LOCKSTEP_BENCH := lp/tb/halfband_lockstep_tb.sv
LP_LOCKSTEP_DIR := $(LP_BENCH_DIR)/lockstep
LP_LOCKSTEP_SEEDS := 1 2 3
LP_LOCKSTEP_SECONDS := 120
LP_LOCKSTEP_RTL := $(addprefix $(LP_SOURCE_DIR)/rtl/,halfband_coefficients_pkg.sv clock_gate.sv)
lockstep_sources = $(LP_CELLS) $(LP_LOCKSTEP_RTL) $(1) $(LP_REFERENCE) $(LP_LOCKSTEP_BENCH)

$(LP_REFERENCE): $(LP_SOURCE_DIR)/applied.txt $(ECO_SOURCE_DIR)/applied.txt
	@mkdir -p $(dir $@)
	@sed 's/^module halfband_decimator\b/module halfband_decimator_reference/' \
	  $(ECO_SOURCE_DIR)/rtl/halfband_decimator.sv > $@.new
	@grep -q '^module halfband_decimator_reference\b' $@.new || { echo "lp: no halfband_decimator in $(ECO_SOURCE_DIR)"; exit 1; }
	@mv $@.new $@

$(LP_CELLS): $(LP_SOURCE_DIR)/applied.txt scripts/liberty_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/liberty_models.py $(TYPICAL_LIBS) --netlist $(LP_SOURCE_DIR)/rtl/clock_gate.sv -o $@

# Everything the level's sign-off reads: the layout and GDS, and the renamed reference copy that its
# configuration names for the lock-step bench
.PHONY: lp-signoff-inputs
lp-signoff-inputs: lp-gds $(LP_REFERENCE)

.PHONY: lp-lockstep lp-lockstep-broken
lp-lockstep: $(LP_REFERENCE) $(LP_CELLS)
	@mkdir -p $(LP_LOCKSTEP_DIR)
	@status=0; for seed in $(LP_LOCKSTEP_SEEDS); do \
	  timeout $(LP_LOCKSTEP_SECONDS) $(CHECK_SIM) $(call lockstep_sources,$(LP_SOURCE_DIR)/rtl/halfband_decimator.sv) \
	    $(CHECK_SIM_TOP) halfband_lockstep_tb +seed=$$seed > $(LP_LOCKSTEP_DIR)/seed_$$seed.log 2>&1; \
	  $(VERDICT) $(LP_LOCKSTEP_DIR)/seed_$$seed.log halfband-lockstep $$? || status=1; \
	done; exit $$status

# The bench on gated copies that lose one load
# One copy drops the gate of the pair sums at one start, the other the gate of tree stage 1 at one
# load. Each run must end in the bench's own FAIL line, since a crash or a compile error proves nothing.
LP_BROKEN_DIR := $(LP_BENCH_DIR)/broken
LP_BROKEN_LOAD := 100

$(LP_BROKEN_DIR)/pair/halfband_decimator.sv: $(LP_SOURCE_DIR)/applied.txt
	@mkdir -p $(dir $@)
	@perl -0pe 's/(\n  \/\/ Group gates\n)/\n  int dropped_starts = 0;\n  always_ff \@(posedge clk) if (start) dropped_starts <= dropped_starts + 1;\n$$1/; \
	  s/(u_pair_gate \(\n.*\n\s*\.enable\s*)\(start\)/$$1(start \&\& dropped_starts != $(LP_BROKEN_LOAD))/' \
	  $(LP_SOURCE_DIR)/rtl/halfband_decimator.sv > $@.new
	@grep -q 'dropped_starts != ' $@.new || { echo "lp: the pair gate's enable was not found"; exit 1; }
	@mv $@.new $@

$(LP_BROKEN_DIR)/tree/halfband_decimator.sv: $(LP_SOURCE_DIR)/applied.txt
	@mkdir -p $(dir $@)
	@perl -0pe 's/(\n  \/\/ Group gates\n)/\n  int dropped_loads = 0;\n  always_ff \@(posedge clk) if (tree_load[1]) dropped_loads <= dropped_loads + 1;\n$$1/; \
	  s/(\.enable\s*)\(tree_load\[s\]\)/$$1(tree_load[s] \&\& !(s == 1 \&\& dropped_loads == $(LP_BROKEN_LOAD)))/' \
	  $(LP_SOURCE_DIR)/rtl/halfband_decimator.sv > $@.new
	@grep -q 'dropped_loads == ' $@.new || { echo "lp: the tree gates' enable was not found"; exit 1; }
	@mv $@.new $@

lp-lockstep-broken: $(LP_REFERENCE) $(LP_CELLS) $(LP_BROKEN_DIR)/pair/halfband_decimator.sv \
  $(LP_BROKEN_DIR)/tree/halfband_decimator.sv
	@status=0; for copy in pair tree; do \
	  log=$(LP_BROKEN_DIR)/$$copy/sim.log; \
	  timeout $(LP_LOCKSTEP_SECONDS) $(CHECK_SIM) $(call lockstep_sources,$(LP_BROKEN_DIR)/$$copy/halfband_decimator.sv) \
	    $(CHECK_SIM_TOP) halfband_lockstep_tb +seed=1 > $$log 2>&1; \
	  if grep -q '^FAIL halfband-lockstep: .* mismatches' $$log; then \
	    grep '^FAIL ' $$log; echo "PASS lockstep-broken-$$copy: the bench fails on the $$copy gate that drops one load"; \
	  else \
	    tail -3 $$log; echo "FAIL lockstep-broken-$$copy: the bench did not fail on the $$copy gate that drops one load (log $$log)"; \
	    status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Measured first: load duty of the register groups on the workload
# Release 1.1's RTL runs the workload twice in its own bench. The first run gives the power window
# from the bench's figures, and the second counts the load edges of each group inside it with
# lp/tb/load_duty.sv bound into the bench.
LP_MEASURE_DIR := $(LP_DIR)/measure
LOAD_DUTY_CELLS := $(LP_MEASURE_DIR)/cells/rtl.v
LOAD_DUTY_BENCH_DIR := $(ECO_SOURCE_DIR)/tb
LOAD_DUTY_DESIGN := eco/design.json
LOAD_DUTY_LIMITS := signoff/$(ECO_LEVEL).limits.toml
LOAD_DUTY_DEFINES = $(CHECK_SIM_DEFINE) ADC_PERIOD_NS=$(call clock_period,$(LOAD_DUTY_DESIGN),adc_clk) \
  $(CHECK_SIM_DEFINE) DSP_PERIOD_NS=$(call clock_period,$(LOAD_DUTY_DESIGN),dsp_clk) \
  $(CHECK_SIM_DEFINE) AXI_PERIOD_NS=$(call clock_period,$(LOAD_DUTY_DESIGN),axi_clk)
LOAD_DUTY_SIM = $(CHECK_SIM) $(LOAD_DUTY_DEFINES) $(CHECK_SIM_INCLUDE) $(LOAD_DUTY_BENCH_DIR) $(LOAD_DUTY_CELLS) $(ECO_RTL) \
  $(LOAD_DUTY_BENCH_DIR)/models/$(notdir $(MEMORY_MODEL)) $(LOAD_DUTY_BENCH_DIR)/rancagua_adc_tb_pkg.sv \
  $(LOAD_DUTY_BENCH_DIR)/rancagua_adc_tb.sv lp/tb/load_duty.sv $(CHECK_SIM_TOP) rancagua_adc_tb $(CHECK_SIM_SEED) \
  +test=workload +period_ns=$(call clock_period,$(LOAD_DUTY_LIMITS),adc_clk)
LOAD_DUTY_SECONDS ?= 1800

$(LOAD_DUTY_CELLS): $(ECO_SOURCE_DIR)/applied.txt scripts/liberty_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/liberty_models.py $(TYPICAL_LIBS) $(addprefix --netlist ,$(ECO_RTL)) -o $@

$(LP_MEASURE_DIR)/load_duty.txt: $(ECO_SOURCE_DIR)/applied.txt $(LOAD_DUTY_CELLS) lp/tb/load_duty.sv
	@rm -f $@
	@timeout $(LOAD_DUTY_SECONDS) $(LOAD_DUTY_SIM) > $(LP_MEASURE_DIR)/window.log 2>&1; \
	  status=$$?; \
	  start=$$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$$/\1/p' $(LP_MEASURE_DIR)/window.log); \
	  end=$$(sed -n 's/^FIGURE workload_end_ns \([0-9]*\)$$/\1/p' $(LP_MEASURE_DIR)/window.log); \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS$$" $(LP_MEASURE_DIR)/window.log || [ -z "$$start" ] || [ -z "$$end" ]; then \
	    echo "FAIL load-duty: the workload run gave no window, status $$status (log $(LP_MEASURE_DIR)/window.log)"; exit 1; fi; \
	  timeout $(LOAD_DUTY_SECONDS) $(LOAD_DUTY_SIM) +load_duty_from_ns=$$start +load_duty_to_ns=$$end +load_duty_file=$@.new \
	    > $(LP_MEASURE_DIR)/load_duty.log 2>&1; \
	  status=$$?; \
	  grep -E "^(FAIL|NOTE) load-duty" $(LP_MEASURE_DIR)/load_duty.log; \
	  if [ $$status -ne 0 ] || grep -q "^FAIL" $(LP_MEASURE_DIR)/load_duty.log || ! grep -q "^BENCH PASS$$" $(LP_MEASURE_DIR)/load_duty.log \
	     || ! grep -q "^FIGURE workload_start_ns $$start$$" $(LP_MEASURE_DIR)/load_duty.log || [ ! -s $@.new ]; then \
	    echo "FAIL load-duty: the counting run failed or moved its window, status $$status (log $(LP_MEASURE_DIR)/load_duty.log)"; exit 1; fi
	@mv $@.new $@
	@echo "PASS load-duty: $$(grep -vc -e '^#' -e '^group' $@) groups in $@"

.PHONY: lp-load-duty
lp-load-duty: $(LP_MEASURE_DIR)/load_duty.txt
