# Own checks of release 1.5 against release 1.4: the mask list and the spare inventory with used spares

ECO2_CHECK_DIR ?= build/checks-eco2
ECO2_BEFORE_DIR ?= $(SPARE_RESULT_DIR)
ECO2_AFTER_DIR ?= $(ECO2_RESULT_DIR)
ECO2_BEFORE_GDS ?= $(ECO2_BEFORE_DIR)/$(DESIGN).gds
ECO2_BEFORE_NETLIST ?= $(ECO2_BEFORE_DIR)/$(DESIGN).v
ECO2_AFTER_GDS ?= $(ECO2_AFTER_DIR)/$(DESIGN).gds
ECO2_AFTER_DEF ?= $(ECO2_AFTER_DIR)/9_final.def
ECO2_AFTER_NETLIST ?= $(ECO2_AFTER_DIR)/$(DESIGN).v
ECO2_SPARE_MAP ?= eco2/spare_map.tsv
ECO2_SPARE_PLAN ?= $(ECO2_BEFORE_DIR)/reports/spare_plan.rpt

# Mask list
# Every GDS layer of 1.4 and 1.5 compared on its flat geometry; the layers that differ are the masks
# to order. A metal-only ECO on M2 to M5 may change those four metals and V1 to V4 alone.
ECO2_MASK_LAYERS ?= M2,M3,M4,M5,V1,V2,V3,V4
ECO2_MASK_DIR = $(ECO2_CHECK_DIR)/mask_list
eco2_mask_list = $(PYTHON_EXE) scripts/mask_list.py $(1) $(2) -o $(3) --threads $(TOOL_THREADS) \
  --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(4)

.PHONY: eco2-mask-list eco2-mask-list-broken
eco2-mask-list:
	@mkdir -p $(ECO2_MASK_DIR)
	@$(call eco2_mask_list,$(ECO2_BEFORE_GDS),$(ECO2_AFTER_GDS),$(ECO2_MASK_DIR)/mask_list.rpt,--allow $(ECO2_MASK_LAYERS))

# The mask list on three copies of 1.4's GDS against 1.4: the file itself, where every layer must be
# unchanged; a copy with one standard cell moved by a placement site, which must fail with a base
# layer among the changed ones; and a copy with a small rectangle added on M3 (corners in um), which
# must change M3 alone. The rectangle's place must hold no M3, or the copy is not made.
ECO2_MOVED_CELL ?= u_code_statistics_qb._1983_
ECO2_SITE_WIDTH := 0.054
ECO2_ADDED_LAYER := 30/0
ECO2_ADDED_NAME := M3
ECO2_ADDED_BOX := 1.0 1.0 1.2 1.05

define ECO2_GDS_COPY_SCRIPT
import sys
import klayout.db as db

source, target, change = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if change == 'move':
    name, step = sys.argv[4], float(sys.argv[5])
    found = [instance for instance in top.each_inst() if instance.property(1) == name]
    if len(found) != 1:
        sys.exit(f'{source}: {len(found)} instances named {name}')
    found[0].transform(db.Trans(round(step / layout.dbu), 0))
else:
    layer, datatype = (int(value) for value in sys.argv[4].split('/'))
    box = db.DBox(*(float(value) for value in sys.argv[5:9]))
    index = layout.layer(layer, datatype)
    if not db.Region(top.begin_shapes_rec_overlapping(index, box)).is_empty():
        sys.exit(f'{source}: {sys.argv[4]} already covers {box}')
    top.shapes(index).insert(box)
layout.write(target)
endef

eco2-mask-list-broken: export ECO2_GDS_COPY = $(ECO2_GDS_COPY_SCRIPT)
eco2-mask-list-broken:
	@dir=$(ECO2_MASK_DIR)/broken; mkdir -p $$dir; \
	$(PYTHON_EXE) -c "$$ECO2_GDS_COPY" $(ECO2_BEFORE_GDS) $$dir/moved.gds move $(ECO2_MOVED_CELL) $(ECO2_SITE_WIDTH) \
	  && $(PYTHON_EXE) -c "$$ECO2_GDS_COPY" $(ECO2_BEFORE_GDS) $$dir/added.gds add $(ECO2_ADDED_LAYER) $(ECO2_ADDED_BOX) \
	  || { echo "FAIL eco2-mask-list-broken: no copies of $(ECO2_BEFORE_GDS)"; exit 1; }; \
	status=0; \
	$(call eco2_mask_list,$(ECO2_BEFORE_GDS),$(ECO2_BEFORE_GDS),$$dir/same.rpt,--allow=) > $$dir/same.log 2>&1; result=$$?; \
	if [ $$result -eq 0 ] && grep -q '^summary: 0 of [1-9][0-9]* layers changed' $$dir/same.rpt; then \
	  echo "PASS eco2-mask-list-broken: 1.4 against itself, $$(tail -1 $$dir/same.rpt)"; \
	else echo "FAIL eco2-mask-list-broken: 1.4 against itself ($$dir/same.log)"; status=1; fi; \
	$(call eco2_mask_list,$(ECO2_BEFORE_GDS),$$dir/moved.gds,$$dir/moved.rpt,--allow $(ECO2_MASK_LAYERS)) > $$dir/moved.log 2>&1; result=$$?; \
	base=$$(awk '$$3 == "changed" && $$2 !~ /^[MV][0-9]/ {printf "%s%s", separator, $$2; separator = ","}' $$dir/moved.rpt); \
	if [ $$result -eq 1 ] && [ -n "$$base" ]; then \
	  grep '^FAIL' $$dir/moved.log; echo "PASS eco2-mask-list-broken: the mask list fails on $(ECO2_MOVED_CELL) moved by a site, base layers $$base"; \
	else echo "FAIL eco2-mask-list-broken: the mask list shows no base layer for the moved cell ($$dir/moved.log)"; status=1; fi; \
	$(call eco2_mask_list,$(ECO2_BEFORE_GDS),$$dir/added.gds,$$dir/added.rpt,--allow $(ECO2_MASK_LAYERS)) > $$dir/added.log 2>&1; result=$$?; \
	changed=$$(awk '$$3 == "changed" {printf "%s%s", separator, $$2; separator = ","}' $$dir/added.rpt); \
	if [ $$result -eq 0 ] && [ "$$changed" = "$(ECO2_ADDED_NAME)" ]; then \
	  echo "PASS eco2-mask-list-broken: the copy with a rectangle on $(ECO2_ADDED_NAME) changes $$changed alone"; \
	else echo "FAIL eco2-mask-list-broken: the copy with a rectangle on $(ECO2_ADDED_NAME) changes $${changed:-nothing} ($$dir/added.log)"; status=1; fi; \
	exit $$status

# Spare inventory with used spares
# The flags come from 1.5's final database, the plan from 1.4's spare stage. ECO2_SPARE_MAP lists the
# spares in use, tab-separated with a header line:
#   function spare master cluster domain distance_um serves cut_ties
# cut_ties holds the inputs taken off their tie (A,B or -). The flop of function ECO2_UNGATED_FUNCTION
# has its clock pin moved to a leaf of the ungated branch of its domain, the tree of the net on the
# clock pin of the domain's root gate, which also clocks RUN and ADAPT; any other used flop stays on
# its cluster's root.
ECO2_UNGATED_FUNCTION ?= dither_off
ECO2_INVENTORY_DIR = $(ECO2_CHECK_DIR)/spare_inventory
ECO2_SPARE_LIST ?= $(ECO2_INVENTORY_DIR)/spare_list.txt
eco2_inventory = python3 scripts/spare_inventory.py --def $(1) --netlist $(2) --used $(3) --ungated $(ECO2_UNGATED_FUNCTION) \
  --flags $(ECO2_INVENTORY_DIR)/spare_flags.txt --plan $(ECO2_SPARE_PLAN) --lef $(SPARE_CELL_LEFS) $(4)

.PHONY: eco2-inventory eco2-inventory-broken
eco2-inventory:
	@mkdir -p $(ECO2_INVENTORY_DIR)
	@RESULT_DIR=$(ECO2_AFTER_DIR) FLOW_GRADE=spare SPARE_STAGE=9_final SPARE_FLAGS=$(ECO2_INVENTORY_DIR)/spare_flags.txt \
	  $(PNR) scripts/spare_flags.tcl > $(ECO2_INVENTORY_DIR)/spare_flags.log 2>&1 || { tail -5 $(ECO2_INVENTORY_DIR)/spare_flags.log; \
	  echo "FAIL eco2-inventory: no flags from $(ECO2_AFTER_DIR)/9_final.odb"; exit 1; }
	@$(call eco2_inventory,$(ECO2_AFTER_DEF),$(ECO2_AFTER_NETLIST),$(ECO2_SPARE_MAP),--report $(ECO2_SPARE_LIST)) \
	  > $(ECO2_INVENTORY_DIR)/inventory.log 2>&1; status=$$?; cat $(ECO2_INVENTORY_DIR)/inventory.log; exit $$status

# The inventory on three bad copies of the 1.5 inputs: the table without its last line, so that a used
# spare is not listed; the netlist with the first cut input of the table back on its tie; and the
# netlist with the ungated flop's clock back on its net of 1.4. Each must fail on its own item.
eco2-inventory-broken: eco2-inventory
	@dir=$(ECO2_INVENTORY_DIR)/broken; mkdir -p $$dir; flags=$(ECO2_INVENTORY_DIR)/spare_flags.txt; \
	awk 'NF {last = NR} {line[NR] = $$0} END {for (n = 1; n <= NR; n++) if (n != last) print line[n]}' \
	  $(ECO2_SPARE_MAP) > $$dir/unlisted.tsv; \
	set -- $$(awk -F'\t' 'NR > 1 && $$8 != "-" {split($$8, pins, ","); print $$2, pins[1]; exit}' $(ECO2_SPARE_MAP)); \
	spare=$$1; pin=$$2; cluster=$$(echo $$spare | sed 's/^spare_\(c[0-9]*\)_.*/\1/'); \
	level=$$(awk -v kind=$${spare#spare_$${cluster}_} '$$1 == "cell" && $$2 == kind {print $$4}' $$flags); \
	: > $$dir/tied.v; : > $$dir/gated.v; \
	if [ -n "$$pin" ] && [ -n "$$level" ]; then SPARE=$$spare PIN=$$pin NET=spare_$${cluster}_$$level \
	  perl -0pe 's/(\b\Q$$ENV{SPARE}\E\s*\([^;]*?\.\Q$$ENV{PIN}\E\()[^()]*\)/$${1}$$ENV{NET})/' $(ECO2_AFTER_NETLIST) > $$dir/tied.v; fi; \
	flop=$$(awk -F'\t' 'NR > 1 && $$1 == "$(ECO2_UNGATED_FUNCTION)" {print $$2; exit}' $(ECO2_SPARE_MAP)); \
	clock=$$(SPARE=$$flop perl -0ne 'print $$1 if /\b\Q$$ENV{SPARE}\E\s*\([^;]*?\.CLK\(([^()\s]*)/' $(ECO2_BEFORE_NETLIST)); \
	if [ -n "$$flop" ] && [ -n "$$clock" ]; then SPARE=$$flop NET=$$clock \
	  perl -0pe 's/(\b\Q$$ENV{SPARE}\E\s*\([^;]*?\.CLK\()[^()]*\)/$${1}$$ENV{NET})/' $(ECO2_AFTER_NETLIST) > $$dir/gated.v; fi; \
	status=0; \
	for case in unlisted:outputs tied:used gated:used; do \
	  name=$${case%%:*}; item=$${case##*:}; map=$(ECO2_SPARE_MAP); netlist=$(ECO2_AFTER_NETLIST); \
	  if [ $$name = unlisted ]; then map=$$dir/unlisted.tsv; copy=$$map; original=$(ECO2_SPARE_MAP); \
	  else netlist=$$dir/$$name.v; copy=$$netlist; original=$(ECO2_AFTER_NETLIST); fi; \
	  if [ ! -s $$copy ] || cmp -s $$copy $$original; then echo "FAIL eco2-inventory-broken: the $$name copy is unchanged or empty"; status=1; continue; fi; \
	  $(call eco2_inventory,$(ECO2_AFTER_DEF),$$netlist,$$map,) > $$dir/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL spare-inventory $$item:" $$dir/$$name.log; then \
	    grep "^FAIL" $$dir/$$name.log; echo "PASS eco2-inventory-broken: the inventory fails on the $$name copy"; \
	  else \
	    echo "FAIL eco2-inventory-broken: the inventory did not fail its $$item item on the $$name copy ($$dir/$$name.log)"; status=1; \
	  fi; \
	done; exit $$status
