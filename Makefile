# rancagua_adc: synthesis, layout and sign-off

DESIGN := rancagua_adc
export DESIGN

include tools/tools.mk

# Layout settings passed to the stage scripts
export NETLIST ?= $(SYNTH_NETLIST)
export FLOW_SDC ?= constraints/flow.sdc
export RESULT_DIR ?= build/$(DESIGN)
export PLATFORM_DIR
export SCAN_ORDER_REFERENCE SCAN_LENGTH_REFERENCE
export STITCH_START ?= 4_place
LOG_DIR := $(RESULT_DIR)/logs
STAMP_DIR := $(RESULT_DIR)/stamps
GDS_MERGE ?= klayout

FLOW_COMMON := flow/settings.tcl $(wildcard flow/settings_*.tcl) flow/common.tcl tools/tools.mk $(wildcard constraints/*.sdc)

# Content stamps
# A stage runs again only when the content of one of its inputs changes. Each stamp
# holds the checksums of the inputs and is rewritten only when they differ, so a
# checkout laid anew, with new dates on every file, redoes nothing.
define content_stamp
$(STAMP_DIR)/$(1).md5: FORCE $(3)
	@mkdir -p $(STAMP_DIR)
	@{ md5sum $(2); echo "$(NETLIST) $(FLOW_SDC) $(PNR_THREADS) $(ADC_CLK_PERIOD) $(FLOW_GRADE)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Layout stages: name, script, inputs beyond the common ones
define layout_stage
$(eval $(call content_stamp,$(1),$(2) $(FLOW_COMMON) $(3),$(3)))
$(RESULT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).md5
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M KB peak" -o $(LOG_DIR)/$(1).time \
	  $(PNR) $(2) > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; false)
	@cat $(LOG_DIR)/$(1).time
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(FLOORPLAN_START)))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(RESULT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan,flow/scan_swap.tcl,$(RESULT_DIR)/2_pdn.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(RESULT_DIR)/3_scan.odb))
# A layout with spare cells places them between global placement and the stitch (STITCH_START=4s_spares)
$(eval $(call layout_stage,4s_spares,flow/spares.tcl,$(RESULT_DIR)/4_place.odb))
$(eval $(call layout_stage,5_stitch,flow/scan_stitch.tcl,$(RESULT_DIR)/$(STITCH_START).odb $(SCAN_ORDER_REFERENCE) $(SCAN_LENGTH_REFERENCE)))
$(eval $(call layout_stage,6_cts,flow/cts.tcl,$(RESULT_DIR)/5_stitch.odb))
$(eval $(call layout_stage,7_route,flow/route.tcl,$(RESULT_DIR)/6_cts.odb))
$(eval $(call layout_stage,8_eco,flow/eco.tcl,$(RESULT_DIR)/7_route.odb))
$(eval $(call layout_stage,9_final,flow/final.tcl,$(RESULT_DIR)/8_eco.odb))

.PHONY: floorplan pdn scan place spares stitch cts route eco final gds ci-flow signoff picture check-floorplan clock-report FORCE
FORCE:

floorplan: $(RESULT_DIR)/1_floorplan.odb
pdn: $(RESULT_DIR)/2_pdn.odb
scan: $(RESULT_DIR)/3_scan.odb
place: $(RESULT_DIR)/4_place.odb
spares: $(RESULT_DIR)/4s_spares.odb
stitch: $(RESULT_DIR)/5_stitch.odb
cts: $(RESULT_DIR)/6_cts.odb
route: $(RESULT_DIR)/7_route.odb
eco: $(RESULT_DIR)/8_eco.odb
final: $(RESULT_DIR)/9_final.odb

# Checks of our own
# A level made by an ECO on an earlier release (CHECK_BASE_DIR, see scripts/checks.mk) is not laid
# out by the stages above, so its checks take its final database as it stands and never rebuild it.
# A level laid out in the outline of an earlier layout (CHECK_REFERENCE_DIR) compares its final DEF.
check-floorplan: $(if $(CHECK_BASE_DIR),,$(RESULT_DIR)/$(if $(CHECK_REFERENCE_DIR),9_final,5_stitch).odb)
	@mkdir -p $(CHECK_LOG_DIR)
	$(CHECK_LEVEL_ENV) $(PNR) scripts/check_floorplan.tcl > $(CHECK_LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_LOG_DIR)/check_floorplan.log; exit $$status

check-placed: $(if $(CHECK_BASE_DIR),,$(RESULT_DIR)/5_stitch.odb)
	@mkdir -p $(CHECK_LOG_DIR)
	$(if $(CHECK_BASE_DIR),PLACED_DB=$(RESULT_DIR)/9_final.odb) $(PNR) scripts/check_placed.tcl > $(CHECK_LOG_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_LOG_DIR)/check_placed.log; exit $$status

# One session for each mode and corner, then the table of all of them
clock-report: $(if $(CHECK_BASE_DIR),,$(RESULT_DIR)/9_final.odb)
	@mkdir -p $(CHECK_LOG_DIR) $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock_insertion.*
	@export CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) CLOCK_PERIODS="$(CHECK_PERIODS)" $(CHECK_LEVEL_ENV); \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(PNR) scripts/clock_report.tcl \
	      > $(CHECK_LOG_DIR)/clock_report_$${mode}_$$corner.log 2>&1; \
	  done; \
	done; \
	CLOCK_MODE= $(PNR) scripts/clock_report.tcl > $(CHECK_LOG_DIR)/clock_report.log 2>&1; status=$$?; \
	cat $(CLOCK_REPORT_DIR)/clock_insertion.rpt 2>/dev/null \
	  || echo "FAIL clock report: no report, see $(CHECK_LOG_DIR)/clock_report.log"; \
	exit $$status

# Continuous integration
# Steps joined by a comma run side by side, at most two at once, and every step runs
# even when an earlier one failed. The equivalence step's name comes from tools/tools.mk.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_DIR := build/signoff-ci
CI_LOG_DIR := build/ci
CI_WAVES := model function,flow $(CI_EQUIVALENCE_STEP),early,eco1 grade,lp spare,eco2
STITCHED_NETLIST := $(RESULT_DIR)/5_stitch.v

.PHONY: ci ci-model ci-function ci-early ci-eco1 ci-grade ci-lp ci-spare ci-eco2 stitched-netlist check-placed

# Steps after the flow take its database as it stands. Two of them side by side would
# otherwise both rebuild a failed stage into the same files.
ci:
	@mkdir -p $(CI_LOG_DIR)
	@rm -f $(CI_LOG_DIR)/*.verdict
	@ci_start=$$(date +%s); \
	for wave in $(CI_WAVES); do \
	  for step in $$(echo $$wave | tr , ' '); do \
	    case $$step in model|function|flow) hold= ;; *) hold="-o $(RESULT_DIR)/5_stitch.odb" ;; esac; \
	    ( start=$$(date +%s); \
	      if $(MAKE) --no-print-directory -k $$hold ci-$$step > $(CI_LOG_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      printf "%s %-9s %6d s  %s\n" $$verdict $$step $$(($$(date +%s) - start)) $(CI_LOG_DIR)/$$step.log \
	        > $(CI_LOG_DIR)/$$step.verdict ) & \
	  done; \
	  wait; \
	done; \
	passed=0; failed=0; \
	for step in $$(echo $(CI_WAVES) | tr , ' '); do \
	  if [ -f $(CI_LOG_DIR)/$$step.verdict ]; then cat $(CI_LOG_DIR)/$$step.verdict; \
	  else echo "FAIL $$step (no verdict)"; fi; \
	  if grep -q "^PASS" $(CI_LOG_DIR)/$$step.verdict 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "total $$(($$(date +%s) - ci_start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The numeric library is pinned to the same thread count as the other tools
ci-model:
	OMP_NUM_THREADS=$(TOOL_THREADS) OPENBLAS_NUM_THREADS=$(TOOL_THREADS) python3 model/halfband_design.py --check

# The sign-off's function checks, then the bench once more with four states
ci-function:
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_SIGNOFF_DIR)/function; \
	  status=$$?; $(MAKE) --no-print-directory check-bench-four-state; four_state=$$?; \
	  test $$status -eq 0 -a $$four_state -eq 0

# Through global placement and the scan stitch
ci-flow: check-placed check-floorplan

stitched-netlist: $(STITCHED_NETLIST)

$(STITCHED_NETLIST): $(RESULT_DIR)/5_stitch.odb flow/write_netlist.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/write_netlist.tcl > $(LOG_DIR)/write_netlist.log 2>&1 || (tail -20 $(LOG_DIR)/write_netlist.log; false)

# Release 1.1: the level's lock, design and bench checks, its bench with four states, then the
# ECO on the 1.0 layout and its floorplan and scan targets
ci-eco1: eco-sources
	signoff run signoff/$(ECO_LEVEL).toml -j $(TOOL_THREADS) --only lock,design,bench --out $(CI_SIGNOFF_DIR)/eco1; \
	  status=$$?; $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) check-bench-four-state; four_state=$$?; \
	  $(MAKE) --no-print-directory eco-layout && \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) check-floorplan; layout=$$?; \
	  test $$status -eq 0 -a $$four_state -eq 0 -a $$layout -eq 0

# Release 1.2: the grade's lock, design and bench checks, its bench with four states, then its synthesis
# and placement through the scan stitch with the placed checks, and its early sign-off
ci-grade: grade-sources
	signoff run signoff/$(GRADE_LEVEL).toml -j $(TOOL_THREADS) --only lock,design,bench --out $(CI_SIGNOFF_DIR)/grade; \
	  status=$$?; $(MAKE) --no-print-directory $(GRADE_CHECK_VARIABLES) check-bench-four-state; four_state=$$?; \
	  $(MAKE) --no-print-directory grade-stitch && \
	  $(MAKE) --no-print-directory $(GRADE_CHECK_VARIABLES) check-placed && \
	  signoff run signoff/$(GRADE_LEVEL).toml -j $(TOOL_THREADS) --early $(GRADE_RESULT_DIR)/5_stitch.def \
	    --out $(CI_SIGNOFF_DIR)/grade-early; layout=$$?; \
	  test $$status -eq 0 -a $$four_state -eq 0 -a $$layout -eq 0

# Release 1.3: the level's lock, design and bench checks (the lock-step bench among them), its bench
# with four states, then its synthesis and placement through the scan stitch with the placed checks,
# and its early sign-off
ci-lp: lp-sources
	signoff run signoff/$(LP_LEVEL).toml -j $(TOOL_THREADS) --only lock,design,bench --out $(CI_SIGNOFF_DIR)/lp; \
	  status=$$?; $(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) check-bench-four-state; four_state=$$?; \
	  $(MAKE) --no-print-directory lp-stitch && \
	  $(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) check-placed && \
	  signoff run signoff/$(LP_LEVEL).toml -j $(TOOL_THREADS) --early $(LP_RESULT_DIR)/5_stitch.def \
	    --out $(CI_SIGNOFF_DIR)/lp-early; layout=$$?; \
	  test $$status -eq 0 -a $$four_state -eq 0 -a $$layout -eq 0

# Release 1.4: the level's lock and design checks, then its placement through the spares and the
# stitch with the placed checks and the spare inventory on the stitched layout, and its early sign-off.
# It shares release 1.3's synthesis, bench and four-state steps, which ci-lp ran in the wave before.
ci-spare: lp-sources
	signoff run signoff/$(SPARE_LEVEL).toml -j $(TOOL_THREADS) --only lock,design --out $(CI_SIGNOFF_DIR)/spare; \
	  status=$$?; \
	  $(MAKE) --no-print-directory spare-stitch && \
	  $(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) check-placed && \
	  $(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) SPARE_INVENTORY_STAGE=5_stitch spare-inventory && \
	  signoff run signoff/$(SPARE_LEVEL).toml -j $(TOOL_THREADS) --early $(SPARE_RESULT_DIR)/5_stitch.def \
	    --out $(CI_SIGNOFF_DIR)/spare-early; layout=$$?; \
	  test $$status -eq 0 -a $$layout -eq 0

# The stage writes its DEF beside the database, and the early run takes the DEF
ci-early: $(RESULT_DIR)/5_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --early $(RESULT_DIR)/5_stitch.def --out $(CI_SIGNOFF_DIR)/early

# GDS: the routed DEF merged with the cells' layout
$(RESULT_DIR)/$(DESIGN).gds: $(RESULT_DIR)/9_final.odb
	GDS_ALLOW_EMPTY='fake.*' $(GDS_MERGE) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RESULT_DIR)/9_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd tech_file=$(RESULT_DIR)/klayout.lyt -rd layer_map= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1

LAYOUT_LEFS := $(addprefix $(abspath $(PLATFORM_DIR))/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)

# The kit's technology file names its LEF relative to the DEF, so a copy names them all in full
$(RESULT_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

gds: $(RESULT_DIR)/klayout.lyt $(RESULT_DIR)/$(DESIGN).gds

# The whole sign-off: the command, then the project's own checks; a failure of either fails
# Release 1.0 first, then the ECO level of release 1.1 on its final database, the 1.4 GHz grade, the
# power-recovered release 1.3 and release 1.4 with its spare cells
signoff: gds eco-gds grade-gds lp-signoff-inputs spare-signoff-inputs eco2-signoff-inputs
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES); status=$$?; \
	  $(MAKE) --no-print-directory own-checks clock-report; own=$$?; \
	  signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_CORES); eco_status=$$?; \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) own-checks clock-report check-floorplan; eco_own=$$?; \
	  signoff run signoff/$(GRADE_LEVEL).toml -j $(SIGNOFF_CORES); grade_status=$$?; \
	  $(MAKE) --no-print-directory grade-checks; grade_own=$$?; \
	  signoff run signoff/$(LP_LEVEL).toml -j $(SIGNOFF_CORES); lp_status=$$?; \
	  $(MAKE) --no-print-directory lp-checks; lp_own=$$?; \
	  signoff run signoff/$(SPARE_LEVEL).toml -j $(SIGNOFF_CORES); spare_status=$$?; \
	  $(MAKE) --no-print-directory spare-checks; spare_own=$$?; \
	  signoff run signoff/$(ECO2_LEVEL).toml -j $(SIGNOFF_CORES); eco2_status=$$?; \
	  $(MAKE) --no-print-directory eco2-checks; eco2_own=$$?; \
	  echo "sign-off $(DESIGN): $$status, own checks: $$own; sign-off $(ECO_LEVEL): $$eco_status, own checks: $$eco_own;" \
	    "sign-off $(GRADE_LEVEL): $$grade_status, own checks: $$grade_own; sign-off $(LP_LEVEL): $$lp_status, own checks: $$lp_own;" \
	    "sign-off $(SPARE_LEVEL): $$spare_status, own checks: $$spare_own; sign-off $(ECO2_LEVEL): $$eco2_status, own checks: $$eco2_own"; \
	  test $$status -eq 0 -a $$own -eq 0 -a $$eco_status -eq 0 -a $$eco_own -eq 0 -a $$grade_status -eq 0 -a $$grade_own -eq 0 \
	    -a $$lp_status -eq 0 -a $$lp_own -eq 0 -a $$spare_status -eq 0 -a $$spare_own -eq 0 -a $$eco2_status -eq 0 -a $$eco2_own -eq 0

SIGNOFF_CORES ?= 8

# Layout picture for the README, from the final database
picture: $(RESULT_DIR)/9_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(RESULT_DIR)/9_final.def runs/layout.png $(LAYOUT_LEFS)

include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include grade_1g4/grade.mk
include lp/lp.mk
include spare/spare.mk
include eco2/eco2.mk
include eco2/checks.mk
include eco2/picture.mk
