# Settings of release 1.3 (rancagua_adc_lp), by stage; the rest are those of flow/settings.tcl,
# with which release 1.1's layout was made

# Scan
# The register port's chain keeps release 1.1's order. A capture leaves the axi domain as a shift
# left it, and the bench checks the AXI4-Lite handshake from the first axi_clk edge after scan_mode
# falls, before any reset: with 1.1's order the response flags come out of a shift as they do in 1.1.
set scan_kept_orders [list axi_clk [setting SCAN_ORDER_REFERENCE ""]]
