# Release 1.4: release 1.3 with clusters of spare cells for metal-only fixes
#
# The level lays out release 1.3's synthesized netlist anew, in the outline and with the pins of
# release 1.1, with release 1.3's settings and a stage that places the spare clusters between global
# placement and the scan stitch (flow/spares.tcl, settings in flow/settings_spare.tcl). Its RTL,
# synthesis, design file and benches are release 1.3's.

SPARE_LEVEL := $(DESIGN)_spare
SPARE_RESULT_DIR := build/$(SPARE_LEVEL)
SPARE_LAYOUT_VARIABLES := RESULT_DIR=$(SPARE_RESULT_DIR) NETLIST=$(LP_SYNTH_NETLIST) \
  FLOW_GRADE=spare FLOORPLAN_START=$(LP_FLOORPLAN) SCAN_ORDER_REFERENCE=$(LP_SCAN_ORDER) \
  SCAN_LENGTH_REFERENCE=$(LP_SCAN_LENGTHS) STITCH_START=4s_spares
SPARE_INPUTS := $(LP_SYNTH_NETLIST) $(LP_FLOORPLAN) $(LP_SCAN_ORDER) $(LP_SCAN_LENGTHS)

.PHONY: spare-layout spare-place spare-spares spare-stitch spare-cts spare-route spare-gds
spare-layout: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) final

spare-place: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) place

spare-spares: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) spares

spare-stitch: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) stitch

spare-cts: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) cts

spare-route: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) route

spare-gds: $(SPARE_INPUTS)
	@$(MAKE) --no-print-directory $(SPARE_LAYOUT_VARIABLES) gds

# Everything the level's sign-off reads: the layout and GDS, and release 1.3's renamed reference
# copy for the lock-step bench
.PHONY: spare-signoff-inputs
spare-signoff-inputs: spare-gds $(LP_REFERENCE)

# Trial tree, as for release 1.3
.PHONY: spare-trial-tree
spare-trial-tree: spare-cts
	@for entry in $(LP_TRIAL_MODES); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  RESULT_DIR=$(SPARE_RESULT_DIR) FLOW_GRADE=spare TRIAL_MODE=$$mode TRIAL_CORNER=$$corner \
	    $(PNR) scripts/trial_tree.tcl > $(SPARE_RESULT_DIR)/logs/trial_tree_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(SPARE_RESULT_DIR)/logs/trial_tree_$${mode}_$$corner.log; exit 1; }; \
	done; cat $(SPARE_RESULT_DIR)/reports/trial_tree.*.txt

# Own checks of the level
# Release 1.3's set on this layout, its outline, pins and scan targets judged against the final
# layout of release 1.1, and the spare inventory.
SPARE_CHECK_VARIABLES := $(SPARE_LAYOUT_VARIABLES) CHECK_DIR=build/checks-spare \
  CHECK_SOURCE_DIR=$(LP_SOURCE_DIR) CHECK_BENCH_DIR=$(LP_SOURCE_DIR)/tb CHECK_DESIGN=lp/design.json \
  CHECK_DEFINES=AGC_VALID CHECK_LIMITS=signoff/$(SPARE_LEVEL).limits.toml CHECK_REFERENCE_DIR=$(ECO_RESULT_DIR) \
  CHECK_CHAIN_LENGTHS=1 METASTABILITY_SIGNOFF=build/signoff/$(SPARE_LEVEL)/timing/func/SS/sta.tsv

.PHONY: spare-checks
spare-checks: $(SPARE_INPUTS)
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) own-checks clock-report check-floorplan spare-inventory

# Layout picture of the level, with the spare clusters marked
.PHONY: spare-picture
spare-picture: spare-layout
	$(PYTHON_EXE) scripts/layout_picture.py $(SPARE_RESULT_DIR)/9_final.def runs/layout_spare.png $(LAYOUT_LEFS) \
	  --mark '^spare_'

# Sign-off probe at the first placed database with spares
# The structure, equivalence and rtl checks of the sign-off command on the stitched layout, through a
# copy of the level's configuration that names that stage's DEF; the constraints check, which needs
# routed parasitics in a whole run, by the early sign-off on the same DEF; and CI's placed check
SPARE_PROBE_DIR := build/spare-probe
SPARE_PROBE_CHECKS := structure,equiv,rtl

.PHONY: spare-probe
spare-probe: spare-stitch $(LP_REFERENCE)
	@mkdir -p $(SPARE_PROBE_DIR)
	@sed 's|^def = "$(SPARE_RESULT_DIR)/9_final.def"$$|def = "$(SPARE_RESULT_DIR)/5_stitch.def"|' \
	  signoff/$(SPARE_LEVEL).toml > $(SPARE_PROBE_DIR)/$(SPARE_LEVEL).toml
	@grep -q '^def = "$(SPARE_RESULT_DIR)/5_stitch.def"$$' $(SPARE_PROBE_DIR)/$(SPARE_LEVEL).toml \
	  || { echo "FAIL spare-probe: no def line to point at the stitched layout"; exit 1; }
	signoff run $(SPARE_PROBE_DIR)/$(SPARE_LEVEL).toml -j $(TOOL_THREADS) --only $(SPARE_PROBE_CHECKS) \
	  --out build/signoff-probe/$(SPARE_LEVEL); status=$$?; \
	  signoff run signoff/$(SPARE_LEVEL).toml -j $(TOOL_THREADS) --early $(SPARE_RESULT_DIR)/5_stitch.def \
	    --out build/signoff-probe/$(SPARE_LEVEL)-early; early=$$?; \
	  $(MAKE) --no-print-directory $(SPARE_CHECK_VARIABLES) check-placed; placed=$$?; \
	  test $$status -eq 0 -a $$early -eq 0 -a $$placed -eq 0

# Spare inventory
# scripts/spare_flags.tcl writes the planned mix, ties, reach and clock roots, the recorded count and
# the flags that a DEF lacks from the database; scripts/spare_inventory.py checks the DEF and netlist
# against them and writes the spare list. Run with the level's check variables, on the final layout or,
# in CI, with SPARE_INVENTORY_STAGE=5_stitch on the stitched one and its netlist.
SPARE_INVENTORY_STAGE ?= 9_final
SPARE_INVENTORY_DIR = $(CHECK_DIR)/spare_inventory
SPARE_CELL_LEFS := $(filter-out %asap7_tech_1x_201209.lef,$(LAYOUT_LEFS))
SPARE_LIST = $(RESULT_DIR)/spare_list.txt
SPARE_INVENTORY_NETLIST = $(if $(filter 9_final,$(SPARE_INVENTORY_STAGE)),$(RESULT_DIR)/$(DESIGN).v,$(RESULT_DIR)/$(SPARE_INVENTORY_STAGE).v)
spare_inventory = python3 scripts/spare_inventory.py --def $(1) --netlist $(2) \
  --flags $(SPARE_INVENTORY_DIR)/spare_flags.txt --plan $(RESULT_DIR)/reports/spare_plan.rpt \
  --lef $(SPARE_CELL_LEFS) $(3)

.PHONY: spare-inventory spare-inventory-broken
spare-inventory: $(RESULT_DIR)/$(SPARE_INVENTORY_STAGE).odb $(if $(filter 9_final,$(SPARE_INVENTORY_STAGE)),,$(SPARE_INVENTORY_NETLIST))
	@mkdir -p $(SPARE_INVENTORY_DIR)
	@SPARE_STAGE=$(SPARE_INVENTORY_STAGE) SPARE_FLAGS=$(SPARE_INVENTORY_DIR)/spare_flags.txt $(PNR) scripts/spare_flags.tcl \
	  > $(SPARE_INVENTORY_DIR)/spare_flags.log 2>&1 || { tail -5 $(SPARE_INVENTORY_DIR)/spare_flags.log; \
	  echo "FAIL spare-inventory: no flags from the $(SPARE_INVENTORY_STAGE) database"; exit 1; }
	@$(call spare_inventory,$(RESULT_DIR)/$(SPARE_INVENTORY_STAGE).def,$(SPARE_INVENTORY_NETLIST),$(if $(filter 9_final,$(SPARE_INVENTORY_STAGE)),--report $(SPARE_LIST))) \
	  > $(SPARE_INVENTORY_DIR)/inventory.log 2>&1; status=$$?; cat $(SPARE_INVENTORY_DIR)/inventory.log; exit $$status

# The inventory on three bad copies of the final DEF and netlist: a corner cluster removed, a spare
# input left floating, a spare output loaded. Each must fail on its own item.
SPARE_BROKEN_CLUSTER := c00
SPARE_BROKEN_CELL := spare_c10_nand2
SPARE_BROKEN_INPUT := A
SPARE_BROKEN_OUTPUT := spare_c10_inv_0

spare-inventory-broken: spare-inventory
	@dir=$(SPARE_INVENTORY_DIR)/broken; mkdir -p $$dir; \
	grep -v '^ *- spare_$(SPARE_BROKEN_CLUSTER)_' $(RESULT_DIR)/9_final.def > $$dir/cluster.def; \
	perl -0pe 's/\n\s*\w+ spare_$(SPARE_BROKEN_CLUSTER)_\w+\s*\([^;]*\);//g' $(RESULT_DIR)/$(DESIGN).v > $$dir/cluster.v; \
	perl -0pe 's/(\b$(SPARE_BROKEN_CELL)\s*\([^;]*?\.$(SPARE_BROKEN_INPUT)\()[^()]*\)/$${1})/' $(RESULT_DIR)/$(DESIGN).v > $$dir/floating.v; \
	perl -0pe 's/(\b$(SPARE_BROKEN_OUTPUT)\s*\()/$${1}.Y(scan_en),\n    /' $(RESULT_DIR)/$(DESIGN).v > $$dir/loaded.v; \
	status=0; \
	for case in cluster:clusters floating:ties loaded:outputs; do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  netlist=$$dir/$$name.v; def=$(RESULT_DIR)/9_final.def; \
	  if [ $$name = cluster ]; then def=$$dir/cluster.def; fi; \
	  if cmp -s $$netlist $(RESULT_DIR)/$(DESIGN).v; then echo "FAIL spare-inventory-broken: the $$name copy is unchanged"; status=1; continue; fi; \
	  $(call spare_inventory,$$def,$$netlist,) > $$dir/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL spare-inventory $$item:" $$dir/$$name.log; then \
	    grep "^FAIL" $$dir/$$name.log; echo "PASS spare-inventory-broken: the inventory fails on the $$name copy"; \
	  else \
	    echo "FAIL spare-inventory-broken: the inventory did not fail its $$item item on the $$name copy ($$dir/$$name.log)"; status=1; \
	  fi; \
	done; exit $$status
