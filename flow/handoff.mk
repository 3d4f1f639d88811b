# Hand-off views of the routed block, each read back once by the tool that takes it
#
# The views come from the final layout, which make builds first if its inputs changed.

# Levels
# Release 1.0 is handed off from the layout in $(RESULT_DIR), which make builds. Release 1.1
# (make handoff-eco1, or make handoff HANDOFF_LEVEL=eco1), the 1.4 GHz grade (make handoff-1g4) and
# releases 1.3 to 1.5 (make handoff-lp, make handoff-spare, make handoff-eco2) take the layout of their level as it stands in build/$(DESIGN)_<level>,
# and their read-backs also look for the ports and the adc_clk period that flow/handoff_levels.tcl
# lists for them.
HANDOFF_LEVELS := eco1 1g4 lp spare eco2
HANDOFF_LEVEL :=
ifeq ($(HANDOFF_LEVEL),)
HANDOFF_LAYOUT := $(RESULT_DIR)
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_BUILD := gds
else
HANDOFF_LAYOUT := build/$(DESIGN)_$(HANDOFF_LEVEL)
HANDOFF_DIR := build/handoff-$(HANDOFF_LEVEL)
HANDOFF_WORK := build/handoff-$(HANDOFF_LEVEL)-work
HANDOFF_BUILD :=
endif
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_MODES := func shift capture
HANDOFF_OBSTRUCTED := M1 M2 M3 M4 M5 M6 M7
HANDOFF_INPUTS := $(addprefix $(HANDOFF_LAYOUT)/,9_final.odb 9_final.def $(DESIGN).gds)
PYTHON_EXE ?= python3

# Session settings of a level
# Every session of the grade reads the constraints at the grade's adc_clk period, so the
# stand-alone SDC and the timing models are those of 714.2 ps. The grade's layout is never
# rebuilt from here, since that needs the whole of GRADE_LAYOUT_VARIABLES. Release 1.3 keeps the
# periods of release 1.1 and reads only its own settings file.
HANDOFF_ENVIRONMENT_1g4 = ADC_CLK_PERIOD=$(GRADE_PERIOD_PS) FLOW_GRADE=1g4
HANDOFF_ENVIRONMENT_lp = FLOW_GRADE=lp
HANDOFF_ENVIRONMENT_spare = FLOW_GRADE=spare
HANDOFF_ENVIRONMENT_eco2 = FLOW_GRADE=spare HANDOFF_EXTRA_SDC=eco2/dither_off.sdc
HANDOFF_ENVIRONMENT = $(HANDOFF_ENVIRONMENT_$(HANDOFF_LEVEL))

# Pins of an earlier release that the abstract must repeat, none for 1.0 and 1.1
HANDOFF_PIN_REFERENCE_1g4 = $(ECO_RESULT_DIR)/9_final.def
HANDOFF_PIN_REFERENCE_lp = $(ECO_RESULT_DIR)/9_final.def
HANDOFF_PIN_REFERENCE_spare = $(ECO_RESULT_DIR)/9_final.def
HANDOFF_PIN_REFERENCE_eco2 = $(ECO_RESULT_DIR)/9_final.def

# A level with spare cells hands off its spare list too, written by the spare inventory from the
# final DEF and netlist, and read back against that layout's spares
HANDOFF_SPARE_LIST_spare = $(SPARE_RESULT_DIR)/spare_list.txt
HANDOFF_SPARE_STEP_spare = $(SPARE_CHECK_VARIABLES) spare-inventory
# Release 1.5 marks the spares that its ECO used, and hands off the mask list against 1.4's GDS,
# read back by a second comparison of the handed-off GDS
HANDOFF_SPARE_LIST_eco2 = $(ECO2_SPARE_LIST)
HANDOFF_SPARE_STEP_eco2 = eco2-inventory
HANDOFF_SPARE_STEP = $(HANDOFF_SPARE_STEP_$(HANDOFF_LEVEL))
HANDOFF_MASK_LIST_eco2 = $(ECO2_MASK_DIR)/mask_list.rpt
HANDOFF_MASK_LIST = $(HANDOFF_MASK_LIST_$(HANDOFF_LEVEL))
HANDOFF_SPARE_LIST = $(HANDOFF_SPARE_LIST_$(HANDOFF_LEVEL))
HANDOFF_PIN_REFERENCE = $(HANDOFF_PIN_REFERENCE_$(HANDOFF_LEVEL))

export HANDOFF_DIR HANDOFF_WORK HANDOFF_LEVEL

# One router session: script, log name, settings; its PASS and FAIL lines are shown
handoff_session = env RESULT_DIR=$(HANDOFF_LAYOUT) $(HANDOFF_ENVIRONMENT) $(3) $(PNR) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/$(2).log; \
  if [ $$status -ne 0 ]; then grep -vE "^(PASS|FAIL)" $(HANDOFF_LOGS)/$(2).log | tail -5; echo "handoff: $(2) failed, see $(HANDOFF_LOGS)/$(2).log"; exit 1; fi

# Files that must be there, and not empty
handoff_present = for view in $(1); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@$(MAKE) --no-print-directory handoff HANDOFF_LEVEL=$*

handoff: $(HANDOFF_BUILD)
	@$(call handoff_present,$(HANDOFF_INPUTS))
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@find $(HANDOFF_WORK) -maxdepth 1 -type f -delete 2>/dev/null || true
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@date +%s > $(HANDOFF_WORK)/start.txt
	@echo "handoff: GDS, netlists and abstract"
	@cp $(HANDOFF_LAYOUT)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).gds
	@$(call handoff_session,flow/handoff_layout.tcl,layout)
	@$(PYTHON_EXE) scripts/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/supply_shapes.txt \
	  $(HANDOFF_DIR)/$(DESIGN).lef --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --obstruct $(HANDOFF_OBSTRUCTED) > $(HANDOFF_LOGS)/lef.log 2>&1 || { cat $(HANDOFF_LOGS)/lef.log; exit 1; }
	@$(call handoff_present,$(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v _physical.v .lef))
	@echo "handoff: parasitics"
	@$(call handoff_session,flow/handoff_spef.tcl,spef_SS,HANDOFF_CORNER=slow)
	@$(call handoff_session,flow/handoff_spef.tcl,spef_FF,HANDOFF_CORNER=fast)
	@$(call handoff_present,$(HANDOFF_DIR)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(DESIGN)_FF.spef)
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(DESIGN)_FF.spef; then \
	  echo "handoff: SS and FF parasitics are equal"; \
	  else echo "handoff: SS and FF parasitics differ in $$(diff $(HANDOFF_DIR)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(DESIGN)_FF.spef | grep -c '^<') lines"; fi
	@echo "handoff: constraints"
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,flow/handoff_sdc.tcl,sdc_$$mode,HANDOFF_MODE=$$mode); \
	done
	@$(call handoff_present,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) $(HANDOFF_WORK)/func_model.sdc)
	@echo "handoff: timing models"
	@$(call handoff_session,flow/handoff_model.tcl,model_SS,HANDOFF_CORNER=slow)
	@$(call handoff_session,flow/handoff_model.tcl,model_FF,HANDOFF_CORNER=fast)
	@$(call handoff_present,$(HANDOFF_DIR)/$(DESIGN)_func_SS.lib $(HANDOFF_DIR)/$(DESIGN)_func_FF.lib)
	@echo "handoff: read-back"
	@$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LAYOUT)/9_final.def --top $(DESIGN) \
	  > $(HANDOFF_LOGS)/check_gds.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/check_gds.log; exit $$status
	@$(call handoff_session,flow/handoff_check.tcl,check_netlist,HANDOFF_VIEW=netlist HANDOFF_NETLIST=logical)
	@$(call handoff_session,flow/handoff_check.tcl,check_netlist_physical,HANDOFF_VIEW=netlist HANDOFF_NETLIST=physical)
	@$(call handoff_session,flow/handoff_check.tcl,check_lef,HANDOFF_VIEW=lef)
	@if [ -n "$(HANDOFF_PIN_REFERENCE)" ]; then \
	  $(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_PIN_REFERENCE) --macro $(DESIGN) \
	    > $(HANDOFF_LOGS)/check_pins.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/check_pins.log; exit $$status; fi
	@$(call handoff_session,flow/handoff_check.tcl,check_liberty_SS,HANDOFF_VIEW=liberty HANDOFF_CORNER=slow)
	@$(call handoff_session,flow/handoff_check.tcl,check_liberty_FF,HANDOFF_VIEW=liberty HANDOFF_CORNER=fast)
	@$(call handoff_session,flow/handoff_check.tcl,check_spef_SS,HANDOFF_VIEW=spef HANDOFF_CORNER=slow)
	@$(call handoff_session,flow/handoff_check.tcl,check_spef_FF,HANDOFF_VIEW=spef HANDOFF_CORNER=fast)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,flow/handoff_check.tcl,check_sdc_$${mode}_original,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=original); \
	  $(call handoff_session,flow/handoff_check.tcl,check_sdc_$$mode,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=standalone); \
	done
	@if [ -n "$(HANDOFF_SPARE_LIST)" ]; then \
	  echo "handoff: spare list"; \
	  $(MAKE) --no-print-directory $(HANDOFF_SPARE_STEP) > $(HANDOFF_LOGS)/spare_inventory.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/spare_inventory.log; echo "handoff: the spare inventory failed"; exit 1; }; \
	  cp $(HANDOFF_SPARE_LIST) $(HANDOFF_DIR)/$(DESIGN)_spares.txt; \
	  python3 scripts/spare_list_check.py $(HANDOFF_DIR)/$(DESIGN)_spares.txt $(HANDOFF_LAYOUT)/9_final.def \
	    > $(HANDOFF_LOGS)/check_spares.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/check_spares.log; exit $$status; fi
	@if [ -n "$(HANDOFF_MASK_LIST)" ]; then \
	  echo "handoff: mask list"; \
	  $(MAKE) --no-print-directory eco2-mask-list > $(HANDOFF_LOGS)/mask_list.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/mask_list.log; echo "handoff: the mask list failed"; exit 1; }; \
	  cp $(HANDOFF_MASK_LIST) $(HANDOFF_DIR)/$(DESIGN)_masks.txt; \
	  $(MAKE) --no-print-directory eco2-mask-list ECO2_AFTER_GDS=$(HANDOFF_DIR)/$(DESIGN).gds \
	    ECO2_CHECK_DIR=$(HANDOFF_WORK)/mask_check > $(HANDOFF_LOGS)/mask_check.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/mask_check.log; echo "handoff: the mask list of the handed-off GDS failed"; exit 1; }; \
	  grep -v '^# after' $(HANDOFF_DIR)/$(DESIGN)_masks.txt > $(HANDOFF_WORK)/masks_written.txt; \
	  grep -v '^# after' $(HANDOFF_WORK)/mask_check/mask_list/mask_list.rpt > $(HANDOFF_WORK)/masks_read.txt; \
	  if diff $(HANDOFF_WORK)/masks_written.txt $(HANDOFF_WORK)/masks_read.txt > $(HANDOFF_LOGS)/mask_diff.log; then \
	    echo "PASS mask list: the handed-off GDS gives the same list, $$(grep '^summary' $(HANDOFF_DIR)/$(DESIGN)_masks.txt)"; \
	  else echo "FAIL mask list: the handed-off GDS gives another list ($(HANDOFF_LOGS)/mask_diff.log)"; exit 1; fi; fi
	@ls -l $(HANDOFF_DIR)
	@echo "handoff: every view written and read back in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start.txt) )) s"
