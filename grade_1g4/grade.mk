# Release 1.2: the 1.4 GHz speed grade of release 1.1
#
# rtl/, tb/ and model/ stay at release 1.0. The release 1.1 patches in eco/ and the grade's own RTL
# patch are applied to a copy under build/, which the grade synthesizes at its own period and lays
# out anew, in the outline and with the pins of release 1.1.

GRADE_LEVEL := $(DESIGN)_1g4
GRADE_PERIOD_PS := 714.2
GRADE_DIR := build/grade_1g4
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) grade_1g4/rtl.patch
GRADE_RTL := $(addprefix $(GRADE_SOURCE_DIR)/,$(RTL_SOURCES))
GRADE_RESULT_DIR := build/$(GRADE_LEVEL)

# Patched copy
$(GRADE_DIR)/sources.md5: FORCE
	@mkdir -p $(GRADE_DIR)
	@md5sum $(ECO_COPIED) $(wildcard $(GRADE_PATCHES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SOURCE_DIR)/applied.txt: $(GRADE_DIR)/sources.md5
	@rm -rf $(GRADE_SOURCE_DIR)
	@mkdir -p $(GRADE_SOURCE_DIR)
	@cp --parents $(ECO_COPIED) $(GRADE_SOURCE_DIR)
	@for patch in $(GRADE_PATCHES); do \
	  test -f $$patch || { echo "grade: $$patch is missing"; exit 1; }; \
	  patch -d $(GRADE_SOURCE_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.new; \
	done
	@mv $@.new $@
	@echo "grade: applied $$(cat $@ | tr '\n' ' ')to a copy in $(GRADE_SOURCE_DIR)"

.PHONY: grade-sources grade-synth grade-layout grade-stitch grade-gds
grade-sources: $(GRADE_SOURCE_DIR)/applied.txt

# Synthesis at the grade's period
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/rancagua_adc.v

$(GRADE_SYNTH_DIR)/inputs.md5: FORCE $(GRADE_SOURCE_DIR)/applied.txt
	@mkdir -p $(GRADE_SYNTH_DIR)
	@{ md5sum tools/synth.tcl $(GRADE_RTL) $(CONSTRAINTS); echo "threads $(TOOL_THREADS) period $(GRADE_PERIOD_PS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.md5
	export ADC_CLK_PERIOD=$(GRADE_PERIOD_PS); $(call synthesize_copy,$(GRADE_SOURCE_DIR),$(GRADE_SYNTH_DIR))

grade-synth: $(GRADE_SYNTH_NETLIST)

# Layout
# The stages of release 1.0, run by a second make with the grade's netlist, period and settings
GRADE_START_DEF := build/$(ECO_LEVEL)/9_final.def
GRADE_FLOORPLAN := $(GRADE_DIR)/floorplan_start.tcl
GRADE_LAYOUT_VARIABLES := RESULT_DIR=$(GRADE_RESULT_DIR) NETLIST=$(GRADE_SYNTH_NETLIST) \
  ADC_CLK_PERIOD=$(GRADE_PERIOD_PS) FLOW_GRADE=1g4 FLOORPLAN_START=$(GRADE_FLOORPLAN)

# Outline and pins of release 1.1
$(GRADE_FLOORPLAN): $(ECO_RESULT_DIR)/9_final.odb scripts/def_floorplan.py
	@mkdir -p $(dir $@)
	python3 scripts/def_floorplan.py $(GRADE_START_DEF) -o $@

grade-layout: $(GRADE_SYNTH_NETLIST) $(GRADE_FLOORPLAN)
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARIABLES) final

grade-stitch: $(GRADE_SYNTH_NETLIST) $(GRADE_FLOORPLAN)
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARIABLES) stitch

grade-gds: $(GRADE_SYNTH_NETLIST) $(GRADE_FLOORPLAN)
	@$(MAKE) --no-print-directory $(GRADE_LAYOUT_VARIABLES) gds

# Own checks of the grade
# The grade is laid out by the stages, so its checks take the layout variables above, which keep
# the stages' stamps and give the constraints the grade's period. Its outline and pins are judged
# against the final layout of release 1.1.
GRADE_CHECK_VARIABLES := $(GRADE_LAYOUT_VARIABLES) CHECK_DIR=build/checks-1g4 \
  CHECK_SOURCE_DIR=$(GRADE_SOURCE_DIR) CHECK_BENCH_DIR=$(GRADE_SOURCE_DIR)/tb CHECK_DESIGN=grade_1g4/design.json \
  CHECK_DEFINES=AGC_VALID CHECK_LIMITS=signoff/$(GRADE_LEVEL).limits.toml CHECK_REFERENCE_DIR=$(ECO_RESULT_DIR) \
  METASTABILITY_SIGNOFF=build/signoff/$(GRADE_LEVEL)/timing/func/SS/sta.tsv

.PHONY: grade-checks
grade-checks: $(GRADE_SYNTH_NETLIST) $(GRADE_FLOORPLAN)
	$(MAKE) --no-print-directory $(GRADE_CHECK_VARIABLES) own-checks clock-report check-floorplan

# Failing classes of a layout at the grade's period
# Every mode at SS (setup) and FF (hold), one session each. make grade-measure-first times release 1.1's
# final layout, make grade-classes the grade's own with the classes' slack up to 150 ps.
PERIOD_TIMING = for mode in func shift capture; do for corner in slow fast; do \
	  TIMING_DB=$(1)/9_final.odb TIMING_SPEF=$(1)/$(DESIGN).spef TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	  TIMING_SLACK_MAX=$(3) ADC_CLK_PERIOD=$(GRADE_PERIOD_PS) TIMING_OUT=$(2)/$${mode}_$$corner.tsv \
	  $(PNR) scripts/period_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 || { tail -5 $(2)/$${mode}_$$corner.log; exit 1; }; \
	done; done; python3 scripts/period_classes.py $(2)/*.tsv --out $(2)/classes.txt

.PHONY: grade-measure-first grade-classes
grade-measure-first: $(ECO_RESULT_DIR)/9_final.odb
	@rm -rf $(GRADE_DIR)/measure_first && mkdir -p $(GRADE_DIR)/measure_first
	@$(call PERIOD_TIMING,$(ECO_RESULT_DIR),$(GRADE_DIR)/measure_first,0)

grade-classes:
	@rm -rf $(GRADE_DIR)/classes && mkdir -p $(GRADE_DIR)/classes
	@$(call PERIOD_TIMING,$(GRADE_RESULT_DIR),$(GRADE_DIR)/classes,150)

# Layout picture of the grade, from its final database
.PHONY: grade-picture
grade-picture: grade-layout
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE_RESULT_DIR)/9_final.def runs/layout_1g4.png $(LAYOUT_LEFS)
