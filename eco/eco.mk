# Release 1.1: agc_valid, added by a functional ECO on the release 1.0 layout
#
# rtl/, tb/ and model/ stay at release 1.0. The patches in eco/ are applied to a copy of them
# under build/, which the ECO level synthesizes, simulates and signs off.

ECO_LEVEL := rancagua_adc_eco1
ECO_DIR := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_SOURCES))
ECO_COPIED := $(RTL_SOURCES) $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.sv)) $(wildcard model/*.py)

# Patched copy
# Rebuilt whenever a patch or a copied file changes in content
$(ECO_DIR)/sources.md5: FORCE
	@mkdir -p $(ECO_DIR)
	@md5sum $(ECO_COPIED) $(wildcard $(ECO_PATCHES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE_DIR)/applied.txt: $(ECO_DIR)/sources.md5
	@rm -rf $(ECO_SOURCE_DIR)
	@mkdir -p $(ECO_SOURCE_DIR)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE_DIR)
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco: $$patch is missing"; exit 1; }; \
	  patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.new; \
	done
	@mv $@.new $@
	@echo "eco: applied $$(cat $@ | tr '\n' ' ')to a copy in $(ECO_SOURCE_DIR)"

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_DIR)/applied.txt

# Synthesis of the patched RTL
# Its netlist is the ECO level's reference for equivalence, and the source of the new cells.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rancagua_adc.v

$(ECO_SYNTH_DIR)/inputs.md5: FORCE $(ECO_SOURCE_DIR)/applied.txt
	@mkdir -p $(ECO_SYNTH_DIR)
	@{ md5sum tools/synth.tcl $(ECO_RTL) $(CONSTRAINTS); echo "threads $(TOOL_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	$(call synthesize_copy,$(ECO_SOURCE_DIR),$(ECO_SYNTH_DIR))

# Cone of the new register, from the patched netlist
ECO_REGISTERS := agc_valid_out$$_DFF_P_
ECO_CONE := $(ECO_DIR)/cone.tcl

$(ECO_CONE): $(ECO_SYNTH_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO_SYNTH_NETLIST) $(addprefix --register ,'$(ECO_REGISTERS)') \
	  $(addprefix --lef ,$(filter-out %/asap7_tech_1x_201209.lef,$(LAYOUT_LEFS))) -o $@

# ECO stage on the final database of release 1.0
# The start is named in full, so that a make call for the ECO level's own layout directory
# (RESULT_DIR=build/rancagua_adc_eco1) never takes the ECO's result for its start
ECO_RESULT_DIR := build/$(ECO_LEVEL)
ECO_BASE_DIR := build/$(DESIGN)
ECO_START := $(ECO_BASE_DIR)/9_final.odb
ECO_STAMP := $(ECO_RESULT_DIR)/stamps/agc_valid_eco.md5

$(ECO_STAMP): FORCE $(ECO_START) $(ECO_CONE)
	@mkdir -p $(dir $@)
	@{ md5sum flow/agc_valid_eco.tcl $(FLOW_COMMON) $(ECO_START) $(ECO_CONE) $(ECO_BASE_DIR)/reports/scan_chains.rpt; \
	  echo "$(PNR_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULT_DIR)/9_final.odb: $(ECO_STAMP)
	@mkdir -p $(ECO_RESULT_DIR)/logs
	@echo "layout: agc_valid ECO"
	@RESULT_DIR=$(ECO_RESULT_DIR) ECO_START_DB=$(ECO_START) ECO_CONE=$(ECO_CONE) \
	  /usr/bin/time -f "agc_valid_eco: %e s wall, %M KB peak" -o $(ECO_RESULT_DIR)/logs/agc_valid_eco.time \
	  $(PNR) flow/agc_valid_eco.tcl > $(ECO_RESULT_DIR)/logs/agc_valid_eco.log 2>&1 \
	  || (tail -20 $(ECO_RESULT_DIR)/logs/agc_valid_eco.log; false)
	@cat $(ECO_RESULT_DIR)/logs/agc_valid_eco.time
	@grep -v -e "^removed" -e "^added" $(ECO_RESULT_DIR)/reports/agc_valid_eco.rpt

$(ECO_RESULT_DIR)/$(DESIGN).gds: $(ECO_RESULT_DIR)/9_final.odb $(ECO_BASE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(GDS_MERGE) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_RESULT_DIR)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd tech_file=$(ECO_BASE_DIR)/klayout.lyt -rd layer_map= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULT_DIR)/logs/gds.log 2>&1

.PHONY: eco-synth eco-layout eco-gds
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_RESULT_DIR)/9_final.odb
eco-gds: $(ECO_RESULT_DIR)/$(DESIGN).gds

# Own checks of the ECO level: its layout, its patched sources and bench, the new port and flop,
# judged against the layout of release 1.0
ECO_CHECK_VARIABLES := RESULT_DIR=$(ECO_RESULT_DIR) CHECK_DIR=build/checks-eco1 \
  CHECK_SOURCE_DIR=$(ECO_SOURCE_DIR) CHECK_BENCH_DIR=$(ECO_SOURCE_DIR)/tb CHECK_DESIGN=eco/design.json CHECK_DEFINES=AGC_VALID \
  CHECK_LIMITS=signoff/$(ECO_LEVEL).limits.toml \
  CHECK_BASE_DIR=$(ECO_BASE_DIR) CHECK_NEW_PORTS=agc_valid CHECK_NEW_FLOPS=agc_valid_out \
  METASTABILITY_SIGNOFF=build/signoff/$(ECO_LEVEL)/timing/func/SS/sta.tsv
