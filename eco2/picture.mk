# Layout picture of the level
# Release 1.4's picture with the spares that the ECO used marked one by one and the nets that it
# routed anew drawn over it. It reads the level's final DEF as it stands and never lays it out.
ECO2_PICTURE_DEF = $(ECO2_RESULT_DIR)/9_final.def
ECO2_PICTURE_NETS = $(ECO2_RESULT_DIR)/eco_route_nets.txt
ECO2_USED_SPARES = $(ECO2_DIR)/used_spares.txt

.PHONY: eco2-picture
eco2-picture:
	@for file in $(ECO2_PICTURE_DEF) $(ECO2_PICTURE_NETS) $(ECO2_SPARE_MAP); do \
	  test -f $$file || { echo "FAIL eco2-picture: no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(ECO2_USED_SPARES))
	@awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "spare") column = i; if (!column) exit 1; next } \
	  { print $$column }' $(ECO2_SPARE_MAP) > $(ECO2_USED_SPARES) \
	  || { echo "FAIL eco2-picture: no spare column in $(ECO2_SPARE_MAP)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO2_PICTURE_DEF) runs/layout_eco2.png $(LAYOUT_LEFS) \
	  --mark-file $(ECO2_USED_SPARES) --wires $(ECO2_PICTURE_NETS)
