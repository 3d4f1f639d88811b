# Release 1.5: DITHER_OFF made in the metal layers alone, on release 1.4's routed layout
#
# rtl/, tb/ and model/ stay at release 1.0. Release 1.3's patches and the level's own RTL, model
# and bench patches are applied to a copy under build/, which the level synthesizes and signs off.
# The layout is release 1.4's final database with a metal-only ECO onto its spare cells.

ECO2_LEVEL := $(DESIGN)_eco2
ECO2_DIR := build/eco2
ECO2_SOURCE_DIR := $(ECO2_DIR)/src
ECO2_OWN_PATCHES := eco2/rtl.patch eco2/model.patch eco2/tb.patch
ECO2_PATCHES := $(LP_PATCHES) $(ECO2_OWN_PATCHES)
ECO2_RTL := $(addprefix $(ECO2_SOURCE_DIR)/,$(RTL_SOURCES))
ECO2_RESULT_DIR := build/$(ECO2_LEVEL)

# Patched copy
$(ECO2_DIR)/sources.md5: FORCE
	@mkdir -p $(ECO2_DIR)
	@md5sum $(ECO_COPIED) $(wildcard $(ECO2_PATCHES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SOURCE_DIR)/applied.txt: $(ECO2_DIR)/sources.md5
	@rm -rf $(ECO2_SOURCE_DIR)
	@mkdir -p $(ECO2_SOURCE_DIR)
	@cp --parents $(ECO_COPIED) $(ECO2_SOURCE_DIR)
	@for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "eco2: $$patch is missing"; exit 1; }; \
	  patch -d $(ECO2_SOURCE_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.new; \
	done
	@mv $@.new $@
	@echo "eco2: applied $$(cat $@ | tr '\n' ' ')to a copy in $(ECO2_SOURCE_DIR)"

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_SOURCE_DIR)/applied.txt

# Synthesis of the patched RTL at release 1.1's periods
# Its netlist is the level's reference for equivalence, and the source of the functions that the
# ECO maps onto spares (eco2/spare_map.tsv)
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/rancagua_adc.v

$(ECO2_SYNTH_DIR)/inputs.md5: FORCE $(ECO2_SOURCE_DIR)/applied.txt
	@mkdir -p $(ECO2_SYNTH_DIR)
	@{ md5sum tools/synth.tcl $(ECO2_RTL) $(CONSTRAINTS); echo "threads $(TOOL_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.md5
	$(call synthesize_copy,$(ECO2_SOURCE_DIR),$(ECO2_SYNTH_DIR))

eco2-synth: $(ECO2_SYNTH_NETLIST)

# ECO stage on release 1.4's final database
# The edit maps the new logic onto spares, the changed nets are routed alone on M2 to M5 in a
# scratch run that holds every other net, and their wiring is spliced into the edited DEF.
ECO2_START := $(SPARE_RESULT_DIR)/9_final.odb
ECO2_SPARE_MAP := eco2/spare_map.tsv
ECO2_STAGE_SCRIPTS := flow/dither_off_eco.tcl flow/dither_off_route.tcl flow/dither_off_final.tcl scripts/eco_wiring.py \
  eco2/dither_off.sdc
ECO2_STAMP := $(ECO2_RESULT_DIR)/stamps/dither_off_eco.md5
ECO2_VARIABLES := RESULT_DIR=$(ECO2_RESULT_DIR) ECO_START_DB=$(ECO2_START) ECO_SPARE_MAP=$(ECO2_SPARE_MAP) \
  ECO_BASE_DIR=$(SPARE_RESULT_DIR) ECO_EXTRA_SDC=eco2/dither_off.sdc

$(ECO2_STAMP): FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(ECO2_STAGE_SCRIPTS) $(FLOW_COMMON) $(ECO2_START) $(ECO2_SPARE_MAP) \
	  $(SPARE_RESULT_DIR)/reports/scan_chains.rpt; echo "$(PNR_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call eco2_step,NAME,COMMAND)
eco2_step = /usr/bin/time -f "$(1): %e s wall, %M KB peak" -o $(ECO2_RESULT_DIR)/logs/$(1).time $(2) \
  > $(ECO2_RESULT_DIR)/logs/$(1).log 2>&1 || (tail -20 $(ECO2_RESULT_DIR)/logs/$(1).log; false); \
  cat $(ECO2_RESULT_DIR)/logs/$(1).time

$(ECO2_RESULT_DIR)/9_final.odb: $(ECO2_STAMP)
	@mkdir -p $(ECO2_RESULT_DIR)/logs $(ECO2_RESULT_DIR)/reports
	@echo "layout: DITHER_OFF ECO"
	@$(call eco2_step,dither_off_eco,env $(ECO2_VARIABLES) $(PNR) flow/dither_off_eco.tcl)
	@grep -e "^spare\|^trim\|^cut\|^do-not" $(ECO2_RESULT_DIR)/reports/dither_off_eco.rpt
	@$(call eco2_step,eco_trim,python3 scripts/eco_wiring.py trim $(ECO2_RESULT_DIR)/8e_edit.def \
	  $(ECO2_RESULT_DIR)/eco_trim.txt -o $(ECO2_RESULT_DIR)/8e_trim.def --report $(ECO2_RESULT_DIR)/reports/eco_trim.rpt)
	@$(call eco2_step,dither_off_route,env $(ECO2_VARIABLES) $(PNR) flow/dither_off_route.tcl)
	@grep -e "^held" -e "Number of violations" $(ECO2_RESULT_DIR)/logs/dither_off_route.log | tail -2
	@if grep -q "violation type" $(ECO2_RESULT_DIR)/eco_scratch/drc.rpt; then \
	  echo "FAIL eco2: the router left violations ($(ECO2_RESULT_DIR)/eco_scratch/drc.rpt)"; exit 1; fi
	@$(call eco2_step,eco_splice,python3 scripts/eco_wiring.py splice $(ECO2_RESULT_DIR)/8e_trim.def \
	  $(ECO2_RESULT_DIR)/eco_scratch/routed.def $(ECO2_RESULT_DIR)/eco_route_nets.txt \
	  -o $(ECO2_RESULT_DIR)/8e_spliced.def --report $(ECO2_RESULT_DIR)/reports/eco_wiring.rpt)
	@cat $(ECO2_RESULT_DIR)/logs/eco_splice.log
	@$(call eco2_step,dither_off_final,env $(ECO2_VARIABLES) $(PNR) flow/dither_off_final.tcl)
	@cat $(ECO2_RESULT_DIR)/reports/dither_off_timing.rpt
	@grep "^scan:" $(ECO2_RESULT_DIR)/logs/dither_off_final.log

$(ECO2_RESULT_DIR)/$(DESIGN).gds: $(ECO2_RESULT_DIR)/9_final.odb $(SPARE_RESULT_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(GDS_MERGE) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO2_RESULT_DIR)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd tech_file=$(SPARE_RESULT_DIR)/klayout.lyt -rd layer_map= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_RESULT_DIR)/logs/gds.log 2>&1

# The start is release 1.4's layout, made first by its own stages
.PHONY: eco2-layout eco2-gds
eco2-layout: spare-layout
	@$(MAKE) --no-print-directory $(ECO2_RESULT_DIR)/9_final.odb

eco2-gds: spare-layout
	@$(MAKE) --no-print-directory $(ECO2_RESULT_DIR)/$(DESIGN).gds

# Own checks of the level
# Release 1.4's set on the patched layout, judged against release 1.4's layout: the floorplan and
# scan targets with the chain that holds the DITHER_OFF flop one longer, the clock report with that
# flop moved to the ungated branch, the spare inventory with the used spares, and the mask list.
ECO2_USED_FLOP := spare_c62_flop
ECO2_CHECK_VARIABLES := RESULT_DIR=$(ECO2_RESULT_DIR) CHECK_DIR=build/checks-eco2 \
  CHECK_SOURCE_DIR=$(ECO2_SOURCE_DIR) CHECK_BENCH_DIR=$(ECO2_SOURCE_DIR)/tb CHECK_DESIGN=eco2/design.json \
  CHECK_DEFINES=AGC_VALID CHECK_LIMITS=signoff/$(ECO2_LEVEL).limits.toml CHECK_BASE_DIR=$(SPARE_RESULT_DIR) \
  CHECK_MOVED_FLOPS=$(ECO2_USED_FLOP) CHECK_INHERITED_OUTLINE=1 METASTABILITY_SIGNOFF=build/signoff/$(ECO2_LEVEL)/timing/func/SS/sta.tsv

.PHONY: eco2-checks eco2-signoff-inputs
eco2-checks: eco2-gds
	@status=0; \
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARIABLES) own-checks clock-report || status=1; \
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARIABLES) CHECK_NEW_FLOPS=$(ECO2_USED_FLOP) check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco2-inventory eco2-mask-list || status=1; \
	exit $$status

# CI of the level: its lock and design checks and its bench on the patched RTL, then the bench with
# four states. The ECO itself starts from release 1.4's routed database, which CI does not build.
.PHONY: ci-eco2
ci-eco2: eco2-sources
	signoff run signoff/$(ECO2_LEVEL).toml -j $(TOOL_THREADS) --only lock,design,bench --out $(CI_SIGNOFF_DIR)/eco2; \
	  status=$$?; $(MAKE) --no-print-directory $(ECO2_CHECK_VARIABLES) check-bench-four-state; four_state=$$?; \
	  test $$status -eq 0 -a $$four_state -eq 0

# Everything the level's sign-off reads: the layout and GDS, the patched RTL's synthesis, and release
# 1.3's renamed reference copy for the lock-step bench
eco2-signoff-inputs: eco2-gds $(ECO2_SYNTH_NETLIST) $(LP_REFERENCE)
